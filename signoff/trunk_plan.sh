#!/bin/sh
# Trunk plan from a routed database: signoff/trunk_plan.sh write|check DATABASE PLAN [OUT]
# write takes the commit and run that the plan names from PLAN_COMMIT and PLAN_RUN; check
# holds the plan to them where they are given.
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
case "$action" in
  write)
    if [ -z "${PLAN_COMMIT:-}" ] || [ -z "${PLAN_RUN:-}" ]; then
      echo "FAIL trunk plan: PLAN_COMMIT and PLAN_RUN must name the commit and run of the layout"
      exit 1
    fi ;;
  check)
    if [ ! -f "$plan" ]; then
      echo "FAIL trunk plan: no plan $plan"
      exit 1
    fi ;;
  *)
    echo "FAIL trunk plan: write or check, not '$action'"
    exit 1 ;;
esac
if [ ! -f "$database" ]; then
  echo "FAIL trunk plan: no database '$database'"
  exit 1
fi
mkdir -p "$out"

# Figures in both modes at both corners; one that misses a limit still gives its table
for mode in func shift; do
  for corner in slow fast; do
    table=$out/${mode}_$corner.table
    rm -f "$table"
    DB=$database CORNER=$corner SDC=constraints/rngcorr_$mode.sdc TABLE=$table \
      $ROUTER -log "$out/${mode}_$corner.log" signoff/clock_tree.tcl > /dev/null 2>&1
    if [ ! -s "$table" ]; then
      tail -3 "$out/${mode}_$corner.log"
      echo "FAIL trunk plan: no figures in $mode mode at $corner"
      exit 1
    fi
  done
done
tclsh signoff/trunk_plan.tcl "$action" "$plan" "$out" "$database" "${PLAN_COMMIT:--}" "${PLAN_RUN:--}" \
  > "$out/$action.log" 2>&1
status=$?
grep -v '^ok' "$out/$action.log"
exit $status
