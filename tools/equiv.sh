#!/bin/bash
# Equivalence of a netlist with the RTL: equiv.sh FOLDER NETLIST REFERENCE STAGES [scan]
set -euo pipefail

folder=$1
netlist=$2
reference=$3
stages=$4
scan=${5:-}
threads=${THREADS:-8}
budget=${EQUIV_BUDGET_S:-3600}
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through a link (build/ is one) and inputs in its own folder, so it runs in the real
# folder with every input copied one level below.
mkdir -p "$(dirname "$folder")"
work=$(realpath "$(dirname "$folder")")/$(basename "$folder")
rm -rf "$work"
mkdir -p "$work/in"
cp "$reference" "$work/in/rngcorr.ref.v"
cp "$reference.boxes" "$work/in/rngcorr.ref.v.boxes"
cp -r "$stages" "$work/in/stages"

# Scan outputs are not compared: the reference has them removed, and the netlist copy keeps them as inner wires.
if [ "$scan" = scan ]; then
  python3 - "$netlist" "$work/in/rngcorr.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+rngcorr\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[9:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("scan_out is not declared as an output")
open(sys.argv[2], "w").write(text)
PY
  constants=(-e "s|@CONSTANTS@|{scan_en: 0}|")
else
  cp "$netlist" "$work/in/rngcorr.v"
  constants=(-e "/@CONSTANTS@/d")
fi

# Libraries
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
names=()
for library in "${libraries[@]}"; do
  cp "$library" "$work/in/"
  names+=("'in/$(basename "$library")'")
done
liberty="[$(IFS=,; echo "${names[*]}")]"

# Where the reference holds x (a read past an end, an x constant), any value of the netlist is accepted there
golden_x=free
if [ -f "$reference.found" ] && grep -qE '^(x|undriven|full_case|parallel_case) ' "$reference.found"; then
  golden_x=dont_care
  echo "the reference holds x; the check takes golden_x: dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$reference.found" | sed 's/^/  /'
fi

sed -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" "${constants[@]}" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$tools/eqcheck/job.yaml" > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -eq 0 ]; then
  touch pass
else
  echo "equivalence in $folder failed with exit $status (0 equal, 1 not equal, 2 no answer); see $work/run.log"
fi
exit $status
