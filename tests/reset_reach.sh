#!/bin/sh
# Reset reach check of the RTL: bash tests/reset_reach.sh [RTL_DIR] [OUT_DIR]
set -eu

# Arguments are taken from the caller's folder, the defaults from the repository
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$(pwd)/$1" ;;
  esac
}
rtl=rtl
out=build/reset_reach
if [ $# -ge 1 ]; then rtl=$(absolute "$1"); fi
if [ $# -ge 2 ]; then out=$(absolute "$2"); fi
cd "$(dirname "$0")/.."
mkdir -p "$out"
rm -f "$out/netlist.json"

if ! script=$(python3 tests/reset_reach.py script design.json "$rtl" "$out"); then
  echo "$script"
  exit 2
fi

if ! timeout 50 yosys -q -l "$out/yosys.log" -s "$script" > /dev/null 2>&1; then
  grep -m 20 -E 'error:|ERROR' "$out/yosys.log" || tail -20 "$out/yosys.log" || true
  echo "reset reach: FAIL, elaboration of $rtl failed (log in $out/yosys.log)"
  exit 2
fi

python3 tests/reset_reach.py check "$out/netlist.json" design.json
