#!/bin/sh
# Power by operating state on the routed layout: CORE_PERIOD_NS=NS signoff/power_states.sh [PNR_DIR] [OUT] [STATE..]
set -u
cd "$(dirname "$0")/.."
pnr=${1:-build/pnr}
out=${2:-build/power}
states="search track track_open idle shift"
if [ $# -gt 2 ]; then
  shift 2
  states=$*
fi
corners="typ slow"
workload=tests/cases/workload/

if [ -z "${SIMULATE:-}" ] || [ -z "${ROUTER:-}" ]; then
  echo "FAIL power: no simulator or router command"
  exit 1
fi

# clk_core's period, for the simulation and for the functional SDC alike
period=${CORE_PERIOD_NS:-}
if ! echo "$period" | grep -Eq '^[0-9]+(\.[0-9]+)?$'; then
  echo "FAIL power: no clk_core period in CORE_PERIOD_NS"
  exit 1
fi

for file in "$pnr/final.odb" "$pnr/final.v" "${workload}config.hex"; do
  if [ ! -f "$file" ]; then
    echo "FAIL power: no $file"
    exit 1
  fi
done
mkdir -p "$out"

# Chain lengths for the shift run, from the netlist itself
if ! NETLIST=$pnr/final.v LENGTHS=$out/lengths.f openroad -exit -no_init -no_splash signoff/scan_lengths.tcl \
    > "$out/lengths.log" 2>&1; then
  grep '^FAIL' "$out/lengths.log" || tail -5 "$out/lengths.log"
  echo "FAIL power: the chains of $pnr/final.v could not be traced"
  exit 1
fi

failed=""
for state in $states; do
  run=$out/$state
  mkdir -p "$run"
  rm -f "$run/window.vcd" "$run"/*.tsv

  # Simulation of the routed netlist, dumped over the state's window
  {
    sh signoff/kit_models.sh
    echo "$pnr/final.v"
    echo +incdir+tests
    echo signoff/power_tb.sv
    echo "+state=$state"
    echo "+case=$workload"
    echo "+core_period_ns=$period"
    echo "+vcd=$run/window.vcd"
    if [ "$state" = shift ]; then cat "$out/lengths.f"; fi
  } > "$run/files.f"
  $SIMULATE power_tb "$run/files.f" > "$run/sim.log" 2>&1
  status=$?
  grep '^FAIL' "$run/sim.log"
  window=$(sed -n "s/^POWER window $state \([0-9]*\) \([0-9]*\) ps.*/\1 \2/p" "$run/sim.log")
  if [ $status -ne 0 ] || ! grep -q "^power run $state: in its state" "$run/sim.log" || [ -z "$window" ]; then
    tail -3 "$run/sim.log"
    echo "FAIL power: the $state run"
    failed="$failed $state"
    continue
  fi
  if ! head -c 4096 "$run/window.vcd" | grep -q '^\$timescale 1 ps \$end'; then
    echo "FAIL power: $run/window.vcd is not in picoseconds"
    failed="$failed $state"
    continue
  fi
  grep -v '^POWER\|^power run' "$run/sim.log" | grep -v '^$' | tail -2
  begin=${window% *}
  end=${window#* }

  sdc=constraints/rngcorr_func.sdc
  if [ "$state" = shift ]; then sdc=constraints/rngcorr_shift.sdc; fi
  for corner in $corners; do
    STATE=$state CORNER=$corner LAYOUT=$pnr/final.odb SDC=$sdc CORE_PERIOD_NS=$period VCD=$run/window.vcd \
      BEGIN_PS=$begin END_PS=$end OUT=$run/$corner.tsv THREADS=${THREADS:-4} \
      $ROUTER -log "$run/$corner.log" signoff/power_state.tcl > /dev/null 2>&1
    status=$?
    grep '^FAIL' "$run/$corner.log"
    if [ $status -ne 0 ] || ! grep -q "^power $state $corner: " "$run/$corner.log"; then
      tail -3 "$run/$corner.log"
      echo "FAIL power: $state at $corner"
      failed="$failed $state/$corner"
      continue
    fi
    grep "^power $state $corner: " "$run/$corner.log"
  done
  if [ "${KEEP_VCD:-0}" != 1 ]; then rm -f "$run/window.vcd"; fi
done

if [ -n "$failed" ]; then
  echo "FAIL power by state:$failed"
  exit 1
fi
tclsh signoff/power_tables.tcl "$out" "$pnr" $states > "$out/tables.log" 2>&1 || {
  cat "$out/tables.log"
  exit 1
}
echo "power by state with clk_core at $period ns: tables in $out/power_states.rst"
