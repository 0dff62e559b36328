#!/bin/sh
# Builds and runs the unit benches of track_loop, range_out and ahb_regs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/unit_t"
mkdir -p "$out"
cd "$root"

# The synchronizer wrappers come from rtl/ once they are there
wrappers=""
for name in sync_2ff reset_sync; do
  if [ -f "rtl/$name.sv" ]; then
    wrappers="$wrappers rtl/$name.sv"
  else
    wrappers="$wrappers build/rtl_t/$name.sv"
  fi
done

# The clock gates' cell, without its specify block
sh tests/kit_cells.sh "$out/kit"
gate="rtl/clock_gate.sv $out/kit/sg13g2_slgcp_1.v $out/kit/sg13g2_udp_latch.v"

status=0

run_bench() {
  bench=$1
  shift
  echo "== $bench"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
      "$@" "tests/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $out/$bench.build.log"
    status=1
    return
  fi
  if ! "$out/$bench/$bench" > "$out/$bench.log" 2>&1; then
    status=1
  fi
  grep -E "passed, .* failed|^FAIL|latency:|Assertion" "$out/$bench.log" | head -20
  grep -q " 0 failed" "$out/$bench.log" || status=1
}

run_bench track_latency_tb rtl/rngcorr_pkg.sv $gate rtl/track_loop.sv
run_bench range_out_tb rtl/range_out.sv
run_bench ahb_regs_tb rtl/rngcorr_pkg.sv $wrappers $gate rtl/ahb_regs.sv

if [ "$status" -ne 0 ]; then
  echo "unit benches FAILED"
else
  echo "unit benches passed"
fi
exit "$status"
