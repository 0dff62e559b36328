#!/bin/sh
# Control outputs known after reset, on the RTL: signoff/reset_x.sh [RTL_DIR] [OUT]
set -u
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=${2:-build/own/reset_x}

if [ -z "${SIMULATE:-}" ]; then
  echo "FAIL reset X check: no simulator command"
  exit 1
fi
mkdir -p "$out"

# The RTL files in the order of design.json, taken from RTL_DIR
if ! python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s#^rtl/#$rtl/#" > "$out/rtl.f" || [ ! -s "$out/rtl.f" ]; then
  echo "FAIL reset X check: no file list in design.json"
  exit 1
fi
{ sh signoff/kit_models.sh; cat "$out/rtl.f"; echo signoff/reset_x_tb.sv; } > "$out/files.f"
$SIMULATE reset_x_tb "$out/files.f" > "$out/run.log" 2>&1
status=$?
grep -E '^(FAIL|ERROR)' "$out/run.log"
if [ $status -ne 0 ] || ! grep -q '^reset X check: .* known' "$out/run.log"; then
  tail -3 "$out/run.log"
  echo "FAIL reset X check on $rtl"
  exit 1
fi
grep '^reset X check' "$out/run.log"
