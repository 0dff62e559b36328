#!/bin/sh
# Builds and runs the unit benches into build/unit; fails if any bench fails.
# Usage: tests/run_unit.sh [bench ...]; RTL_DIR picks another copy of rtl/
set -eu
cd "$(dirname "$0")/.."

out=${UNIT_OUT:-build/unit}
mkdir -p "$out/kit"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sh tests/kit_cells.sh "$out/kit"

kit="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
     $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
     $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $out/kit/sg13g2_udp_latch.v $out/kit/sg13g2_slgcp_1.v"
rtl=${RTL_DIR:-rtl}
rtl_all=$(ls "$rtl"/*.sv | grep -v 'rngcorr_pkg.sv$')

files_for() {
  case $1 in
    dump_rmw_tb) echo "$rtl/dump_rmw.sv $rtl/sram_acc_1p.sv" ;;
    corr_slice_tb) echo "$rtl/corr_slice.sv" ;;
    gate_enable_tb|gates_*_tb|mutant_*_tb|block_*_tb) echo $rtl_all ;;
  esac
}

benches=${*:-"dump_rmw_tb corr_slice_tb gate_enable_tb gates_window_tb gates_result_tb gates_abort_tb
  mutant_stop_dump_tb block_start_tag_tb block_reset_split_tb"}
failed=0
for bench in $benches; do
  mkdir -p "$out/$bench"
  # shellcheck disable=SC2046,SC2086
  if ! verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j 4 --build-jobs 4 \
      -Itests --top-module "$bench" --Mdir "$out/$bench/obj" -o "$bench" \
      "$rtl/rngcorr_pkg.sv" $(files_for "$bench") "tests/$bench.sv" $kit \
      > "$out/$bench/build.log" 2>&1; then
    tail -20 "$out/$bench/build.log"
    echo "FAIL $bench (build)"
    failed=1
    continue
  fi
  if "$out/$bench/obj/$bench" > "$out/$bench/run.log" 2>&1; then
    echo "PASS $bench: $(grep 'passed,' "$out/$bench/run.log" | tail -1)"
  else
    tail -5 "$out/$bench/run.log"
    echo "FAIL $bench"
    failed=1
  fi
done
exit $failed
