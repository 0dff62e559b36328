"""Tests of the rngcorr reference model."""

import math
from fractions import Fraction

import numpy as np
import pytest

import make_cases
import rngcorr_model as model

ALL_ONES = (1 << model.CODE_BITS) - 1


def window_count(correlators):
    return -(-model.HYPOTHESES // correlators)


def blocks_for(replays):
    return -(-replays // model.REPLAYS_PER_BLOCK)


CORRELATORS = model.CORRELATORS
WINDOWS = window_count(CORRELATORS)


@pytest.fixture(scope="module")
def stepped_states():
    """Every LFSR window from a(0), reached by single steps, and the step count back to all ones."""
    states = np.empty(model.CODE_LENGTH + 1, dtype=np.int64)
    state = ALL_ONES
    states[0] = state
    period = None
    for step in range(1, model.CODE_LENGTH + 1):
        state = model.lfsr_step(state)
        states[step] = state
        if period is None and state == ALL_ONES:
            period = step
    return states, period


def stepped_levels(states, positions):
    chips = (np.asarray(positions) >> 2) % model.CODE_LENGTH
    return 1 - 2 * (states[chips] & 1)


# Code

def test_jump_matches_steps(stepped_states):
    states, _ = stepped_states
    rng = np.random.default_rng(1)
    offsets = list(rng.integers(0, model.CODE_LENGTH, size=40)) + [0, 1, 17, 18, model.CODE_LENGTH - 1]
    for offset in offsets:
        offset = int(offset)
        assert model.jump_state(offset) == states[offset], offset
        assert model.chip(offset) == states[offset] & 1
        assert model.code_chips()[offset] == states[offset] & 1


def test_period(stepped_states):
    _, period = stepped_states
    assert period == model.CODE_LENGTH

    # x^(2^18 - 1) = 1 and no proper divisor of the period gives 1
    assert model.x_power(model.CODE_LENGTH) == 1
    for factor in (3, 7, 19, 73):
        assert model.x_power(model.CODE_LENGTH // factor) != 1
    assert model.jump_state(model.CODE_LENGTH) == ALL_ONES
    assert model.jump_state(2 * model.CODE_LENGTH + 5) == model.jump_state(5)


# Search

def test_replay_brute_force(stepped_states):
    states, _ = stepped_states
    rng = np.random.default_rng(2)
    samples_i = rng.integers(-128, 128, size=600)
    samples_q = rng.integers(-128, 128, size=600)
    code_offset = 4 * model.CODE_LENGTH - 300
    first_sample = 256
    hypotheses = model.window_hypotheses(5)

    expected = []
    for hypothesis in hypotheses:
        sum_i = sum_q = 0
        for sample in range(first_sample, first_sample + 256):
            level = int(stepped_levels(states, code_offset + sample + 2 * int(hypothesis)))
            sum_i += level * int(samples_i[sample])
            sum_q += level * int(samples_q[sample])
        expected.append(abs(sum_i) + abs(sum_q))

    update = model.replay_update(samples_i, samples_q, first_sample, code_offset, hypotheses)
    assert list(update) == expected

    # Replay 5 of the search tests window 5 on its first searched block.
    found = model.search(samples_i[256:], samples_q[256:], 0,
                         model.Settings(code_offset=code_offset + 256, continuous=True))
    assert found.replays == 10
    assert list(found.accumulators[hypotheses]) == expected


@pytest.mark.parametrize("hypothesis, phase", [(0, 0.0), (777, 135.0), (2047, -60.0)])
def test_peak_at_injected_phase(hypothesis, phase):
    settings = model.Settings(dwell=1, code_offset=5000)
    ref_sample = 90
    count = model.first_block_start(ref_sample) + blocks_for(WINDOWS) * 256
    samples_i, samples_q = make_cases.downlink(hypothesis, ref_sample, count,
                                               settings.code_offset + 2 * hypothesis,
                                               phase_degrees=phase)
    found = model.search(samples_i[ref_sample:], samples_q[ref_sample:], ref_sample, settings)
    assert [peak.hypothesis for peak in found.peaks] == [hypothesis]


@pytest.fixture(scope="module")
def stream():
    # Two dwells of one sweep and one block more
    ref_sample = 300
    count = model.first_block_start(ref_sample) + (blocks_for(2 * WINDOWS) + 1) * 256
    samples_i, samples_q = make_cases.downlink(3, ref_sample, count, 9000 + 2 * 444)
    return ref_sample, samples_i[ref_sample:], samples_q[ref_sample:]


def expected_accumulators(samples_i, samples_q, ref_sample, code_offset, replays, sweeps_per_dwell,
                          correlators=CORRELATORS):
    windows = window_count(correlators)
    accumulators = np.zeros(model.HYPOTHESES, dtype=np.int64)
    start = model.first_block_start(ref_sample)
    for replay in replays:
        window = replay % windows
        hypotheses = np.arange(window * correlators, min((window + 1) * correlators, model.HYPOTHESES))
        update = model.replay_update(samples_i, samples_q, start + 256 * (replay // 10),
                                     code_offset, hypotheses)
        if (replay // windows) % sweeps_per_dwell == 0:
            accumulators[hypotheses] = update
        else:
            accumulators[hypotheses] += update
    return accumulators


def test_track_when_threshold_reached(stream):
    ref_sample, samples_i, samples_q = stream
    settings = model.Settings(dwell=1, code_offset=9000, auto_track=True, continuous=True)
    peak = model.search(samples_i, samples_q, ref_sample, settings).peaks[0]
    assert peak.hypothesis == 444

    settings.threshold = peak.value
    found = model.search(samples_i, samples_q, ref_sample, settings)
    assert found.state == model.STATE_TRACK
    assert found.peaks[0].tracking_follows and len(found.peaks) == 1
    last_block = (WINDOWS - 1) // 10
    assert found.peaks[0].last_block == last_block
    assert found.track_start == model.first_block_start(ref_sample) + (last_block + 3) * 256
    assert found.track_hypothesis == 444
    assert not found.defined


def test_idle_holds_finished_dwell(stream):
    ref_sample, samples_i, samples_q = stream
    settings = model.Settings(dwell=2, code_offset=9000, auto_track=True, threshold=0xFFFFFFFF)
    found = model.search(samples_i, samples_q, ref_sample, settings)
    assert found.state == model.STATE_IDLE
    assert not found.peaks[0].tracking_follows
    replays = 2 * WINDOWS
    assert (found.blocks, found.replays, found.updates) == (blocks_for(replays), replays, 2 * 2048)
    expected = expected_accumulators(samples_i, samples_q, ref_sample, 9000, range(replays), 2)
    assert np.array_equal(found.accumulators, expected)


def test_next_dwell_first_sweep_writes(stream):
    ref_sample, samples_i, samples_q = stream
    settings = model.Settings(dwell=1, code_offset=9000, continuous=True, auto_track=True)
    found = model.search(samples_i, samples_q, ref_sample, settings)
    assert found.state == model.STATE_SEARCH
    blocks = blocks_for(2 * WINDOWS) + 1
    replays = 10 * blocks
    dwells = replays // WINDOWS
    assert dwells >= 2 and replays % WINDOWS
    assert [peak.dwell for peak in found.peaks] == list(range(dwells))
    assert [peak.last_replay for peak in found.peaks] == [(d + 1) * WINDOWS - 1 for d in range(dwells)]
    assert (found.blocks, found.replays) == (blocks, replays)
    expected = expected_accumulators(samples_i, samples_q, ref_sample, 9000, range(replays), 1)
    assert np.array_equal(found.accumulators, expected)


def test_lowest_hypothesis_wins_a_tie():
    zeros = np.zeros(blocks_for(WINDOWS) * 256, dtype=np.int64)
    settings = model.Settings(dwell=1, auto_track=True, threshold=0)
    found = model.search(zeros, zeros, 0, settings)
    assert (found.peaks[0].hypothesis, found.peaks[0].value) == (0, 0)
    assert found.peaks[0].tracking_follows

    samples_q = zeros.copy()
    samples_q[0] = 5
    found = model.search(zeros, samples_q, 0, model.Settings(dwell=1))
    assert (found.peaks[0].hypothesis, found.peaks[0].value) == (0, 5)


@pytest.mark.parametrize("correlators", [48, 80])
def test_short_last_window(correlators):
    windows = window_count(correlators)
    last_size = model.HYPOTHESES - (windows - 1) * correlators
    assert 0 < last_size < correlators

    # Whole sweeps that also end with a whole block
    sweeps = math.lcm(windows, 10) // windows
    replays = sweeps * windows
    blocks = replays // 10
    rng = np.random.default_rng(correlators)
    samples_i = rng.integers(-128, 128, size=blocks * 256)
    samples_q = rng.integers(-128, 128, size=blocks * 256)
    trace = []
    found = model.search(samples_i, samples_q, 0, model.Settings(dwell=sweeps, code_offset=3333),
                         correlators, trace)
    assert found.state == model.STATE_IDLE
    assert (found.blocks, found.replays) == (blocks, replays)
    assert [replay for replay, _, _ in trace] == list(range(replays))

    # One update of every hypothesis a sweep, none past 2047
    for sweep in range(sweeps):
        made = trace[sweep * windows:(sweep + 1) * windows]
        updated = np.sort(np.concatenate([hypotheses for _, _, hypotheses in made]))
        assert np.array_equal(updated, np.arange(model.HYPOTHESES))
        assert np.array_equal(made[-1][2], np.arange(model.HYPOTHESES - last_size, model.HYPOTHESES))
    assert found.updates == sweeps * model.HYPOTHESES
    expected = expected_accumulators(samples_i, samples_q, 0, 3333, range(replays), sweeps, correlators)
    assert np.array_equal(found.accumulators, expected)

    # Phases per block
    phases = np.zeros(blocks, dtype=np.int64)
    for _, block, hypotheses in trace:
        phases[block] += len(hypotheses)
    short_block = 10 * correlators - (correlators - last_size)
    assert sorted(set(phases.tolist())) == [short_block, 10 * correlators]
    assert Fraction(int(phases.sum()), blocks) == Fraction(20480, windows)
    assert Fraction(10 * found.updates, found.replays) == Fraction(20480, windows)


# Tracking

@pytest.mark.parametrize("epoch_log2, spacing", [(4, 16), (2, 16), (6, 64)])
def test_tracking_epoch_spacing(epoch_log2, spacing):
    # With zero samples D and M stay 0, so X advances by exactly NCO_RATE.
    start_chip = (1 << 17) - 2 * spacing
    zeros = np.zeros(10 + 8 * spacing * 4, dtype=np.int64)
    settings = model.Settings(code_offset=4 * start_chip, epoch_log2=epoch_log2)
    result = model.track(zeros, zeros, 10, -5, settings)
    samples = [sample for sample, _, _ in result.epochs]
    assert [x_int % spacing for _, x_int, _ in result.epochs] == [0] * len(samples)
    assert np.all(np.diff(samples) == 4 * spacing)
    assert samples[0] == 10 + 4 * spacing
    assert len(samples) == 7


def test_tracking_epoch_limit():
    zeros = np.zeros(100, dtype=np.int64)
    settings = model.Settings(code_offset=4 * ((1 << 17) - 3), epoch_log2=20)
    result = model.track(zeros, zeros, 0, 0, settings)
    assert result.epochs == [(12, 1 << 17, 0)]


def test_tracking_epoch_across_wrap():
    zeros = np.zeros(600, dtype=np.int64)
    settings = model.Settings(code_offset=4 * (model.CODE_LENGTH - 40), epoch_log2=4)
    result = model.track(zeros, zeros, 0, 0, settings)
    assert [x_int for _, x_int, _ in result.epochs][:4] == [262112, 262128, 0, 16]
    samples = [sample for sample, _, _ in result.epochs]
    assert np.diff(samples)[:3].tolist() == [64, 60, 64]


def test_no_epoch_at_track_start():
    zeros = np.zeros(100, dtype=np.int64)
    settings = model.Settings(code_offset=4 * 4096, epoch_log2=4)
    result = model.track(zeros, zeros, 0, 0, settings)
    assert result.epochs[0][0] == 64


def test_delay_lock_correction():
    # Chips 0 to 17 are all ones (level -1) and chip 2^18 - 2 is a zero (level +1), so from
    # X = 0 with Q = 1 the first symbol closes with EQ = -16, LQ = 2 - 14 and PQ = -16.
    assert model.code_chips()[model.CODE_LENGTH - 1] == 0
    zeros = np.zeros(17, dtype=np.int64)
    ones = np.ones(17, dtype=np.int64)
    settings = model.Settings(sym_log2=2, dll_shift=6)
    result = model.track(zeros, ones, 0, 0, settings)
    assert result.dll_steps == [(16, 4 * 256 // 64)]
    assert result.prompt == 16
    assert result.mid_points == 1 and result.timing_steps == [(8, 0)]


def test_advance_clipped_below_one_chip():
    # I_prev = I = -128 with d = +1 and SYM_SHIFT 15 asks for an advance of exactly 2^24.
    samples_i = np.array([100, 100, 100, -128, -128], dtype=np.int64)
    samples_q = np.zeros(5, dtype=np.int64)
    settings = model.Settings(nco_rate=0x800000, sym_shift=15, sym_log2=2)
    result = model.track(samples_i, samples_q, 0, 0, settings)
    assert result.timing_steps == [(4, 1 << 23)]
    assert result.clipped_high == 1
    assert (result.x_int, result.x_frac) == (2, (1 << 24) - 1)


def case_words(tmp_path, settings, samples_i, samples_q):
    result = make_cases.simulate(settings, 0, samples_i, samples_q)
    make_cases.write_case(tmp_path, "small", settings, 0, samples_i, samples_q, result, False)
    lines = (tmp_path / "small" / "config.hex").read_text().splitlines()[1:]
    return [int(line, 16) for line in lines]


def test_tracking_words_by_hand(tmp_path):
    # An all-zero search hands over at hypothesis 0 with THRESHOLD 0, and X = 0 at n_T.
    # S = 4 chips of 4 samples, so symbols close at X_int 4 and 8 and mid-points fall at
    # X_int 2, 6 and 10. Chips 0 to 17 are level -1 and chip 2^18 - 2 is +1.
    track_start = make_cases.track_block(1) * 256
    settings = model.Settings(auto_track=True, threshold=0, dwell=1,
                              code_offset=4 * model.CODE_LENGTH - track_start,
                              dll_shift=0, sym_shift=8, sym_log2=2, epoch_log2=4)
    samples_i = np.zeros(track_start + 41, dtype=np.int64)
    samples_q = np.zeros(track_start + 41, dtype=np.int64)
    samples_q[track_start:track_start + 16] = 100
    samples_q[track_start + 16:] = 50
    samples_i[track_start + 39:track_start + 41] = 10

    # Symbol 0 (samples 0 to 15 after n_T): EQ = PQ = -1600, LQ = (2 - 14) * 100 = -1200,
    # so at sample 16 D = 400 * 256 = 102400 and X = 4 chips.
    # Symbol 1 (samples 16 to 31): every chip -1, PQ = -800 and D = 0 at sample 32.
    # Sample 40 is the mid-point of symbol 2 at X = 10 chips + 102400, where H = I(39) = 10,
    # so M = -(10 + 10) * 2^8 = -5120, and the last advance is 2^22 - 5120.
    fraction = 102400 + (1 << 22) - 5120
    words = case_words(tmp_path, settings, samples_i, samples_q)
    assert len(words) == 18
    assert words[16] == (fraction >> 12) << 20 | 10 == 0x4170000A
    assert words[17] == 800


def test_tracking_words_without_tracking(tmp_path):
    zeros = np.zeros(blocks_for(WINDOWS) * 256 + 300, dtype=np.int64)
    idle = model.Settings(dwell=1, auto_track=True)
    searching = model.Settings(dwell=1, continuous=True)
    for settings, state in ((idle, model.STATE_IDLE), (searching, model.STATE_SEARCH)):
        words = case_words(tmp_path, settings, zeros, zeros)
        assert words[13] == state
        assert words[16:] == [0xFFFFFFFF, 0xFFFFFFFF]


# Records

def test_record_packing():
    assert model.peak_record(0x1234, 0x7FF, 0xDEADBEEF, True) == 0x512347FFDEADBEEF
    assert model.peak_record(0x11234, 5, 7, False, overrun=True) == 0x6123400500000007
    assert model.epoch_record(0x3FFFE, 0xABCDEF, 0x89ABCDEF) == 0xBFFFEABC89ABCDEF
    assert model.epoch_record(0, 0xFFF, 0x100000000) == 0x8000000000000000

    record = model.Peak(3, 2047, 99, True, 95, 9).record
    assert model.unpack_record(record) == {
        "kind": "peak", "overrun": 0, "tracking_follows": 1, "dwell": 3,
        "hypothesis": 2047, "value": 99}
    assert model.Peak(3, 2047, 99, True, 95, 9).info == 0x000307FF


def test_register_fields():
    settings = model.Settings.from_registers(3, 0x1FFFFF, 0x100, 5, 0x1400000, 0x1F07_0F0F)
    assert (settings.continuous, settings.auto_track, settings.code_offset) == (True, True, 0xFFFFF)
    assert (settings.dwell, settings.sweeps_per_dwell, settings.nco_rate) == (0, 256, 0x400000)
    assert (settings.dll_shift, settings.sym_shift, settings.symbol_log2, settings.epoch_bits) == (15, 15, 7, 17)
    assert model.Settings(sym_log2=1, epoch_log2=3).symbol_log2 == 2
    assert model.Settings(sym_log2=1, epoch_log2=3).epoch_bits == 4
    assert model.Settings(continuous=True, dll_shift=8, sym_shift=4, sym_log2=4,
                          epoch_log2=10).loop_word == 0x0A040408
