#!/bin/sh
# Scan shift through every chain of a netlist: signoff/scan_shift.sh NETLIST [OUT]
set -u
cd "$(dirname "$0")/.."
netlist=${1:-}
out=${2:-build/own/scan_shift}

if [ -z "${SIMULATE:-}" ] || [ ! -f "$netlist" ]; then
  echo "FAIL scan shift: no simulator command or no netlist '$netlist'"
  exit 1
fi
mkdir -p "$out"

# Chain lengths from the netlist itself
if ! NETLIST=$netlist LENGTHS=$out/lengths.f openroad -exit -no_init -no_splash signoff/scan_lengths.tcl \
    > "$out/trace.log" 2>&1; then
  grep '^FAIL' "$out/trace.log" || tail -5 "$out/trace.log"
  echo "FAIL scan shift: the chains of $netlist could not be traced"
  exit 1
fi

{ sh signoff/kit_models.sh; echo "$netlist"; echo signoff/scan_shift_tb.sv; cat "$out/lengths.f"; } > "$out/files.f"
$SIMULATE scan_shift_tb "$out/files.f" > "$out/shift.log" 2>&1
status=$?
grep -E '^(ok|FAIL)' "$out/shift.log"
if [ $status -ne 0 ] || ! grep -q '^scan shift: every chain passed' "$out/shift.log"; then
  tail -3 "$out/shift.log"
  echo "FAIL scan shift on $netlist"
  exit 1
fi
echo "scan shift passed on $netlist"
