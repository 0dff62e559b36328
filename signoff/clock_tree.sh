#!/bin/sh
# Clock tree figures at the slow, typical and fast corners: signoff/clock_tree.sh DATABASE [OUT]
set -u
cd "$(dirname "$0")/.."
database=${1:-}
out=${2:-build/own/clock_tree}

if [ -z "${ROUTER:-}" ]; then
  echo "FAIL clock tree: no router command"
  exit 1
fi
if [ ! -f "$database" ]; then
  echo "FAIL clock tree: no database '$database'"
  exit 1
fi
mkdir -p "$out"

failed=0
for mode in func shift; do
  for corner in slow typ fast; do
    log=$out/${mode}_$corner.log
    rm -f "$log" "$out/${mode}_$corner.table"
    DB=$database CORNER=$corner SDC=constraints/rngcorr_$mode.sdc TABLE=$out/${mode}_$corner.table \
      $ROUTER -log "$log" signoff/clock_tree.tcl > /dev/null 2>&1
    status=$?
    grep '^FAIL' "$log"
    if [ $status -ne 0 ] || ! grep -q '^clock tree at .*: passed' "$log"; then
      grep '^clock tree at' "$log" || { tail -3 "$log"; echo "FAIL clock tree at $corner ($mode): no result"; }
      failed=1
    else
      grep '^clock tree at' "$log"
    fi
  done
done
exit $failed
