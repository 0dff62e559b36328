#!/bin/sh
# Symbol-aided latency from the track_loop unit bench: signoff/track_latency.sh [TRACK_LOOP] [OUT]
set -u
cd "$(dirname "$0")/.."
track_loop=${1:-rtl/track_loop.sv}
out=${2:-build/own/track_latency}
limit=10

if [ -z "${SIMULATE:-}" ] || [ ! -f "$track_loop" ]; then
  echo "FAIL track latency: no simulator command or no '$track_loop'"
  exit 1
fi
mkdir -p "$out"
{ sh signoff/kit_models.sh; printf '%s\n' rtl/rngcorr_pkg.sv rtl/clock_gate.sv "$track_loop" tests/track_latency_tb.sv; } > "$out/files.f"
$SIMULATE track_latency_tb "$out/files.f" > "$out/run.log" 2>&1
status=$?

# The bench prints "latency: MIN to MAX cycles ..." and its pass count
most=$(sed -n 's/^latency: [0-9]* to \([0-9]*\) cycles.*/\1/p' "$out/run.log" | tail -1)
grep -E '^(latency:|FAIL|[0-9]+ passed)' "$out/run.log" | head -12
if [ $status -ne 0 ] || [ -z "$most" ] || ! grep -q '^[0-9]* passed, 0 failed' "$out/run.log"; then
  echo "FAIL track latency: the bench failed or printed no latency"
  exit 1
fi
if [ "$most" -gt $limit ]; then
  echo "FAIL track latency: $most cycles, limit $limit"
  exit 1
fi
echo "track latency: $most cycles, limit $limit"
