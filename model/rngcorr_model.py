"""Bit-exact reference model of the rngcorr ranging correlator."""

import re
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

import numpy as np

CODE_BITS = 18
CODE_LENGTH = (1 << CODE_BITS) - 1
POLYNOMIAL = (1 << 18) | (1 << 7) | 1

HYPOTHESES = 2048
BLOCK_SAMPLES = 256
REPLAYS_PER_BLOCK = 10


def package_correlators():
    """CORRELATORS as the RTL package sets it, so that model and RTL agree."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "rngcorr_pkg.sv"
    found = re.search(r"localparam\s+int\s+CORRELATORS\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise RuntimeError(f"no CORRELATORS in {package}")
    return int(found.group(1))


CORRELATORS = package_correlators()

FRACTION_BITS = 24
PHASE_MODULUS = CODE_LENGTH << FRACTION_BITS
WORD_MASK = 0xFFFFFFFF

STATE_IDLE = 0
STATE_SEARCH = 1
STATE_TRACK = 2

RECORD_PEAK = 0b01
RECORD_EPOCH = 0b10


# LFSR by single steps

def lfsr_step(state):
    """Advance the 18-bit window (bit m holds a(i + m)) by one chip."""
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << 17)


@lru_cache(maxsize=1)
def code_chips():
    """a(0) to a(2^18 - 2) as a uint8 array."""
    chips = bytearray(CODE_LENGTH + CODE_BITS)
    for index in range(CODE_BITS):
        chips[index] = 1
    for index in range(CODE_LENGTH):
        chips[index + 18] = chips[index + 7] ^ chips[index]
    return np.frombuffer(bytes(chips[:CODE_LENGTH]), dtype=np.uint8).copy()


@lru_cache(maxsize=1)
def code_levels():
    """c(i) = +1 for a chip of 0 and -1 for a chip of 1."""
    return 1 - 2 * code_chips().astype(np.int64)


# Jump-ahead

def multiply_by_x(residue):
    residue <<= 1
    if residue >> CODE_BITS & 1:
        residue ^= POLYNOMIAL
    return residue


def multiply_mod(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left = multiply_by_x(left)
    return product


def x_power(exponent):
    """x^exponent mod p(x), square-and-multiply from the top bit down."""
    residue = 1
    for bit in reversed(range(exponent.bit_length())):
        residue = multiply_mod(residue, residue)
        if exponent >> bit & 1:
            residue = multiply_by_x(residue)
    return residue


def _parity(value):
    return bin(value).count("1") & 1


@lru_cache(maxsize=1)
def _residue_rows():
    # Row m maps the residue r(x) = x^i mod p(x) to a(i + m) = sum_j r_j a(j + m).
    first = [1] * CODE_BITS
    state = (1 << CODE_BITS) - 1
    for _ in range(CODE_BITS):
        state = lfsr_step(state)
        first.append(state >> 17 & 1)
    return [sum(first[j + m] << j for j in range(CODE_BITS)) for m in range(CODE_BITS)]


def jump_state(index):
    """LFSR window (bit m = a(index + m)) reached by jump-ahead from a(0)."""
    residue = x_power(index % CODE_LENGTH)
    rows = _residue_rows()
    return sum(_parity(residue & rows[m]) << m for m in range(CODE_BITS))


def chip(index):
    return jump_state(index) & 1


def code_sample(position):
    """c(k) for quarter-chip positions k (int or integer array)."""
    position = np.asarray(position, dtype=np.int64)
    return code_levels()[(position >> 2) % CODE_LENGTH]


# Configuration copied at START

@dataclass
class Settings:
    continuous: bool = False
    auto_track: bool = False
    code_offset: int = 0
    dwell: int = 1
    threshold: int = 0xFFFFFFFF
    nco_rate: int = 0x400000
    dll_shift: int = 8
    sym_shift: int = 4
    sym_log2: int = 4
    epoch_log2: int = 10

    @classmethod
    def from_registers(cls, ctrl, code_offset, dwell, threshold, nco_rate, loop):
        return cls(
            continuous=bool(ctrl & 1),
            auto_track=bool(ctrl >> 1 & 1),
            code_offset=code_offset & 0xFFFFF,
            dwell=dwell & 0xFF,
            threshold=threshold & WORD_MASK,
            nco_rate=nco_rate & 0xFFFFFF,
            dll_shift=loop & 0xF,
            sym_shift=loop >> 8 & 0xF,
            sym_log2=loop >> 16 & 0x7,
            epoch_log2=loop >> 24 & 0x1F,
        )

    @property
    def ctrl_word(self):
        return int(self.continuous) | int(self.auto_track) << 1

    @property
    def loop_word(self):
        return (self.dll_shift | self.sym_shift << 8 | self.sym_log2 << 16
                | self.epoch_log2 << 24)

    @property
    def sweeps_per_dwell(self):
        return self.dwell or 256

    @property
    def symbol_log2(self):
        return max(self.sym_log2, 2)

    @property
    def epoch_bits(self):
        return min(max(self.epoch_log2, 4), 17)


# Records

def peak_record(dwell_number, hypothesis, value, tracking_follows, overrun=False):
    return (RECORD_PEAK << 62 | int(overrun) << 61 | int(tracking_follows) << 60
            | (dwell_number & 0xFFFF) << 44 | (hypothesis & 0x7FF) << 32
            | (value & WORD_MASK))


def epoch_record(x_int, x_frac, sample):
    return (RECORD_EPOCH << 62 | (x_int & 0x3FFFF) << 44
            | (x_frac >> 12 & 0xFFF) << 32 | (sample & WORD_MASK))


def track_phase_word(x_int, x_frac):
    """TRACK_PHASE: X_int in [17:0] and X_frac[23:12] in [31:20]."""
    return (x_frac >> 12 & 0xFFF) << 20 | (x_int & 0x3FFFF)


def unpack_record(record):
    kind = record >> 62
    if kind == RECORD_PEAK:
        return {
            "kind": "peak",
            "overrun": record >> 61 & 1,
            "tracking_follows": record >> 60 & 1,
            "dwell": record >> 44 & 0xFFFF,
            "hypothesis": record >> 32 & 0x7FF,
            "value": record & WORD_MASK,
        }
    return {
        "kind": "epoch",
        "x_int": record >> 44 & 0x3FFFF,
        "x_frac_high": record >> 32 & 0xFFF,
        "sample": record & WORD_MASK,
    }


# Search

def first_block_start(ref_sample):
    return (BLOCK_SAMPLES - ref_sample % BLOCK_SAMPLES) % BLOCK_SAMPLES


def window_count(correlators=CORRELATORS):
    return -(-HYPOTHESES // correlators)


def window_hypotheses(window, correlators=CORRELATORS):
    return np.arange(window * correlators, min((window + 1) * correlators, HYPOTHESES))


def replay_sums(samples_i, samples_q, first_sample, code_offset, hypotheses):
    """SI and SQ of one replay of the block whose first sample is first_sample."""
    samples = np.arange(first_sample, first_sample + BLOCK_SAMPLES, dtype=np.int64)
    positions = code_offset + samples[:, None] + 2 * np.asarray(hypotheses, dtype=np.int64)[None, :]
    local = code_sample(positions)
    block_i = np.asarray(samples_i[first_sample:first_sample + BLOCK_SAMPLES], dtype=np.int64)
    block_q = np.asarray(samples_q[first_sample:first_sample + BLOCK_SAMPLES], dtype=np.int64)
    return block_i @ local, block_q @ local


def replay_update(samples_i, samples_q, first_sample, code_offset, hypotheses):
    sums_i, sums_q = replay_sums(samples_i, samples_q, first_sample, code_offset, hypotheses)
    return np.abs(sums_i) + np.abs(sums_q)


@dataclass
class Peak:
    dwell: int
    hypothesis: int
    value: int
    tracking_follows: bool
    last_replay: int
    last_block: int

    @property
    def record(self):
        return peak_record(self.dwell, self.hypothesis, self.value, self.tracking_follows)

    @property
    def info(self):
        return (self.dwell & 0xFFFF) << 16 | self.hypothesis


@dataclass
class SearchResult:
    peaks: list
    accumulators: np.ndarray
    state: int
    blocks: int
    replays: int
    updates: int
    defined: bool
    track_start: int = None
    track_hypothesis: int = None


def search(samples_i, samples_q, ref_sample, settings, correlators=CORRELATORS, trace=None):
    """Search over the stream counted from the reference sample (n = 0).

    Runs until the after-dwell rules stop it or the stream has no further
    whole block. A search that stops for tracking while CONTINUOUS is set
    has already begun the next dwell, so its statistics and accumulators
    are flagged as not defined. A list given as trace receives
    (replay, block, hypotheses) for every replay made."""
    windows = window_count(correlators)
    replays_per_dwell = windows * settings.sweeps_per_dwell
    start = first_block_start(ref_sample)
    whole_blocks = max(0, (len(samples_i) - start) // BLOCK_SAMPLES)

    accumulators = np.zeros(HYPOTHESES, dtype=np.int64)
    peaks = []
    replay = 0
    updates = 0

    for block in range(whole_blocks):
        first_sample = start + block * BLOCK_SAMPLES
        for _ in range(REPLAYS_PER_BLOCK):
            hypotheses = window_hypotheses(replay % windows, correlators)
            update = replay_update(samples_i, samples_q, first_sample,
                                   settings.code_offset, hypotheses)
            sweep = replay // windows
            if sweep % settings.sweeps_per_dwell == 0:
                accumulators[hypotheses] = update
            else:
                accumulators[hypotheses] = (accumulators[hypotheses] + update) & WORD_MASK
            updates += len(hypotheses)
            if trace is not None:
                trace.append((replay, block, hypotheses))
            replay += 1

            # After the dwell
            if replay % replays_per_dwell:
                continue
            hypothesis = int(np.argmax(accumulators))
            value = int(accumulators[hypothesis])
            tracking = settings.auto_track and value >= settings.threshold
            peaks.append(Peak(replay // replays_per_dwell - 1, hypothesis, value,
                              tracking, replay - 1, block))
            if tracking:
                return SearchResult(peaks, accumulators, STATE_TRACK, block + 1, replay,
                                    updates, not settings.continuous,
                                    start + (block + 3) * BLOCK_SAMPLES, hypothesis)
            if not settings.continuous:
                return SearchResult(peaks, accumulators, STATE_IDLE, block + 1, replay,
                                    updates, True)

    return SearchResult(peaks, accumulators, STATE_SEARCH, whole_blocks, replay, updates, True)


# Tracking

@dataclass
class TrackResult:
    records: list = field(default_factory=list)
    epochs: list = field(default_factory=list)
    x_int: int = 0
    x_frac: int = 0
    prompt: int = 0
    symbols: int = 0
    mid_points: int = 0
    dll_steps: list = field(default_factory=list)
    timing_steps: list = field(default_factory=list)
    clipped_low: int = 0
    clipped_high: int = 0


def start_phase(code_offset, sample, hypothesis):
    """Chip NCO at n_T: X = k(n_T, h) / 4."""
    position = code_offset + sample + 2 * hypothesis
    return ((position >> 2) % CODE_LENGTH) << FRACTION_BITS | (position & 3) << (FRACTION_BITS - 2)


def track(samples_i, samples_q, start, hypothesis, settings):
    """Run the tracking loop from sample n_T = start to the end of the stream."""
    levels = code_levels()
    symbol = 1 << settings.symbol_log2
    half = symbol // 2
    epoch_mask = (1 << settings.epoch_bits) - 1
    half_chip = 1 << (FRACTION_BITS - 1)
    result = TrackResult()

    phase = start_phase(settings.code_offset, start, hypothesis)
    early_i = early_q = prompt_i = prompt_q = late_i = late_q = 0
    half_sum = 0
    previous_u = None
    previous_int = None
    previous_i = 0

    for sample in range(start, len(samples_i)):
        x_int = phase >> FRACTION_BITS
        x_frac = phase & ((1 << FRACTION_BITS) - 1)
        value_i = int(samples_i[sample])
        value_q = int(samples_q[sample])

        # Early, prompt and late chips
        prompt = int(levels[x_int])
        early = int(levels[(x_int + 1) % CODE_LENGTH]) if x_frac >= half_chip else prompt
        late = int(levels[(x_int - 1) % CODE_LENGTH]) if x_frac < half_chip else prompt

        # Symbol events
        u = x_int % symbol
        new_symbol = previous_u is not None and u < previous_u
        mid_point = previous_u is not None and u >= half and previous_u < half

        # Close the previous symbol
        correction = 0
        if new_symbol:
            energy_early = abs(early_i) + abs(early_q)
            energy_late = abs(late_i) + abs(late_q)
            correction = ((energy_early - energy_late) * 256) >> settings.dll_shift
            result.prompt = abs(prompt_i) + abs(prompt_q)
            result.symbols += 1
            result.dll_steps.append((sample, correction))
            early_i = early_q = prompt_i = prompt_q = late_i = late_q = 0
            half_sum = 0

        # Correlate
        early_i += early * value_i
        early_q += early * value_q
        prompt_i += prompt * value_i
        prompt_q += prompt * value_q
        late_i += late * value_i
        late_q += late * value_q
        if u < half:
            half_sum += value_i

        # Symbol timing
        timing = 0
        if mid_point:
            data = 1 if half_sum >= 0 else -1
            timing = -data * (previous_i + value_i) * (1 << settings.sym_shift)
            result.mid_points += 1
            result.timing_steps.append((sample, timing))

        # Epoch, judged on X before this sample's advance
        if previous_int is not None and x_int != previous_int and (x_int & epoch_mask) == 0:
            result.epochs.append((sample, x_int, x_frac))
            result.records.append(epoch_record(x_int, x_frac, sample))

        # Advance the NCO
        advance = settings.nco_rate + correction + timing
        if advance < 0:
            advance = 0
            result.clipped_low += 1
        elif advance > (1 << FRACTION_BITS) - 1:
            advance = (1 << FRACTION_BITS) - 1
            result.clipped_high += 1
        phase = (phase + advance) % PHASE_MODULUS

        previous_u = u
        previous_int = x_int
        previous_i = value_i

    result.x_int = phase >> FRACTION_BITS
    result.x_frac = phase & ((1 << FRACTION_BITS) - 1)
    return result


# Whole run from START

@dataclass
class RunResult:
    search: SearchResult
    tracking: TrackResult
    records: list
    state: int
    peak_value: int
    peak_info: int


def run(samples_i, samples_q, ref_sample, settings, correlators=CORRELATORS):
    """Search, then tracking if a dwell hands over and the stream reaches n_T."""
    found = search(samples_i, samples_q, ref_sample, settings, correlators)
    records = [peak.record for peak in found.peaks]
    tracking = None
    state = found.state
    if found.state == STATE_TRACK:
        tracking = track(samples_i, samples_q, found.track_start, found.track_hypothesis, settings)
        records += tracking.records
    last = found.peaks[-1] if found.peaks else None
    return RunResult(found, tracking, records, state,
                     last.value if last else 0, last.info if last else 0)
