# Routed layers of the final views: signals on Metal1 to Metal5, nothing on TopMetal2
#
# Run as: python check_route.py DEF GDS TECH_LEF. Exits 1 on any finding.

import re
import sys

import klayout.db as db

def_file, gds_file, tech_lef = sys.argv[1:4]
signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
chip_layers = {"TopMetal2", "TopVia2"}
# GDS numbers of TopVia2 and TopMetal2 in the kit's layer map
chip_gds_layers = {133, 134}
findings = []

# Layers of each via, from the technology LEF and the DEF's own vias
via_layers = {}
with open(tech_lef) as lef:
    name = None
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            via_layers[name] = set()
        elif name and len(words) >= 2 and words[0] == "LAYER":
            via_layers[name].add(words[1])
        elif name and words[:1] == ["END"]:
            name = None

with open(def_file) as handle:
    text = handle.read()


def section(keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
    return match.group(1) if match else ""


for entry in section("VIAS").split(";"):
    match = re.search(r"-\s+(\S+)", entry)
    if match:
        layers = set(re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)[0]) if "LAYERS" in entry else set()
        layers |= set(re.findall(r"\+\s+RECT\s+(\S+)", entry))
        via_layers[match.group(1)] = layers

keywords = {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"}


def wiring_layers(entry):
    """Layers of the wires and vias of one net's entry"""
    layers = set()
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    depth = 0
    for index, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif depth == 0 and words[index - 1] in keywords:
            layers.add(word)
        elif depth == 0 and words[index - 1] == ")" and word in via_layers:
            layers |= via_layers[word]
    return layers


def net_entries(keyword):
    for entry in re.split(r"^\s*-\s+", section(keyword), flags=re.M)[1:]:
        yield entry.split()[0], entry


signal_count = 0
for name, entry in net_entries("NETS"):
    signal_count += 1
    wrong = wiring_layers(entry) - signal_layers
    if wrong:
        findings.append(f"signal net {name} has wire on {', '.join(sorted(wrong))}")

supply_count = 0
for name, entry in net_entries("SPECIALNETS"):
    supply_count += 1
    wrong = wiring_layers(entry) & chip_layers
    if wrong:
        findings.append(f"supply net {name} has wire on {', '.join(sorted(wrong))}")

for match in re.finditer(r"^\s*-\s+(\S+).*?;", section("PINS"), re.S | re.M):
    wrong = set(re.findall(r"\+\s+LAYER\s+(\S+)", match.group(0))) - signal_layers - {"TopMetal1"}
    if wrong:
        findings.append(f"pin {match.group(1)} on {', '.join(sorted(wrong))}")

# Every shape of the stream, cells and macros included
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in chip_gds_layers:
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            findings.append(f"{count} shapes on GDS layer {info.layer}/{info.datatype} (TopMetal2 or TopVia2)")

for finding in findings[:50]:
    print("FAIL", finding)
print(f"checked {signal_count} signal nets, {supply_count} supply nets and {gds_file}: {len(findings)} findings")
if not findings:
    print("ok: no wire, via or shape on TopMetal2, so its wide-line spacing rule has nothing to check")
sys.exit(1 if findings else 0)
