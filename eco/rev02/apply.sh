#!/bin/sh
# Copies the sources that revision 0x02 changes into OUT and applies its patches there
# Usage: eco/rev02/apply.sh OUT
set -eu
cd "$(dirname "$0")/../.."
out=$1
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests model design.json "$out/"
for patch in eco/rev02/*.patch; do
  patch --quiet --no-backup-if-mismatch -p1 -d "$out" < "$patch"
done
