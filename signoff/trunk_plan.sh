#!/bin/sh
# Trunk plan from a routed database: signoff/trunk_plan.sh write|check DATABASE PLAN [OUT]
set -u
cd "$(dirname "$0")/.."
action=${1:-}
database=${2:-}
plan=${3:-}
out=${4:-build/own/trunk_plan}

if [ -z "${ROUTER:-}" ] || [ -z "$plan" ]; then
  echo "FAIL trunk plan: no router command or no plan named"
  exit 1
fi
if [ ! -f "$database" ]; then
  echo "FAIL trunk plan: no database '$database'"
  exit 1
fi
if [ "$action" = check ] && [ ! -f "$plan" ]; then
  echo "FAIL trunk plan: no plan $plan"
  exit 1
fi
mkdir -p "$out"

# Figures at both corners; a corner that misses a limit still gives its table
for corner in slow fast; do
  rm -f "$out/$corner.table"
  DB=$database CORNER=$corner SDC=constraints/rngcorr_func.sdc TABLE=$out/$corner.table \
    $ROUTER -log "$out/$corner.log" signoff/clock_tree.tcl > /dev/null 2>&1
  if [ ! -s "$out/$corner.table" ]; then
    tail -3 "$out/$corner.log"
    echo "FAIL trunk plan: no figures at $corner"
    exit 1
  fi
done
tclsh signoff/trunk_plan.tcl "$action" "$plan" "$out/slow.table" "$out/fast.table" "$database" > "$out/$action.log" 2>&1
status=$?
grep -v '^ok' "$out/$action.log"
exit $status
