#!/bin/sh
# Power of operating states by class and place, from power-by-state runs kept with KEEP_VCD=1:
# CORE_PERIOD_NS=NS signoff/power_parts.sh RUNS [PNR_DIR] [OUT] [STATE..]
set -u
cd "$(dirname "$0")/.."
runs=${1:-}
pnr=${2:-build/pnr}
out=${3:-build/power_parts}
states="track idle"
if [ $# -gt 3 ]; then
  shift 3
  states=$*
fi

if [ -z "${ROUTER:-}" ]; then
  echo "FAIL power parts: no router command"
  exit 1
fi
if ! echo "${CORE_PERIOD_NS:-}" | grep -Eq '^[0-9]+(\.[0-9]+)?$'; then
  echo "FAIL power parts: no clk_core period in CORE_PERIOD_NS"
  exit 1
fi

# A state counts when its run left its results and its dump
for file in "$pnr/final.odb" $(for state in $states; do echo "$runs/$state/typ.tsv $runs/$state/window.vcd"; done); do
  if [ ! -f "$file" ]; then
    echo "FAIL power parts: no $file"
    exit 1
  fi
done

mkdir -p "$out"
LAYOUT=$pnr/final.odb SDC=constraints/rngcorr_func.sdc RUNS=$runs STATES="$states" OUT=$out THREADS=${THREADS:-4} \
  $ROUTER -log "$out/power_parts.log" signoff/power_parts.tcl > /dev/null 2>&1
status=$?
grep '^FAIL\|^power parts' "$out/power_parts.log"
if [ $status -ne 0 ] || ! grep -q '^power parts: tables in' "$out/power_parts.log"; then
  grep -q '^FAIL' "$out/power_parts.log" || tail -3 "$out/power_parts.log"
  echo "FAIL power parts"
  exit 1
fi
