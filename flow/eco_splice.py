# Splices the patch's wiring from the scratch route into the patched DEF
#
# Run as: python3 eco_splice.py PATCHED_DEF SCRATCH_DEF NETS STUBS OUT_DEF

import re
import sys

patched_file, scratch_file, nets_file, stubs_file, out_file = sys.argv[1:6]


def net_entries(path):
    """Lines of the DEF with the NETS section split into entries by name."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return lines[:start + 1], order, entries, lines[end:]


def split_routing(entry):
    """An entry's connections and properties, and its wiring statements without the closing semicolon."""
    text = "\n".join(entry).rstrip()
    if not text.endswith(";"):
        sys.exit(f"eco_splice: an entry does not end in a semicolon: {entry[0]}")
    text = text[:-1].rstrip()
    match = re.search(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return text, ""
    return text[:match.start()], text[match.start():]


head, order, patched, tail = net_entries(patched_file)
_, _, scratch, _ = net_entries(scratch_file)

rerouted = set()
for line in open(nets_file):
    words = line.split()
    if words and words[0] in ("new", "lost"):
        rerouted.add(words[1])
stubs = []
for line in open(stubs_file):
    words = line.split()
    if words and words[0] == "reroute":
        rerouted.add(words[1])
    elif words and words[0] == "stub":
        stubs.append((words[1], words[2]))

# Nets routed again take the scratch wiring whole
for name in sorted(rerouted):
    if name not in patched or name not in scratch:
        sys.exit(f"eco_splice: {name} is missing from a DEF")
    connections, _ = split_routing(patched[name])
    _, wiring = split_routing(scratch[name])
    pins = len(re.findall(r"\( \S+ \S+ \)", connections))
    if not wiring and pins > 1:
        sys.exit(f"eco_splice: {name} has no wiring in the scratch route")
    patched[name] = [connections + wiring + " ;"]

# Stubs join their net's old wiring
for stub, name in stubs:
    if stub not in scratch or name not in patched:
        sys.exit(f"eco_splice: {stub} or {name} is missing from a DEF")
    _, wiring = split_routing(scratch[stub])
    if not wiring:
        sys.exit(f"eco_splice: {stub} has no wiring in the scratch route")
    wiring = re.sub(r"^\s*\+ ROUTED\b", "\n      NEW", wiring, count=1)
    connections, old = split_routing(patched[name])
    if not old:
        sys.exit(f"eco_splice: {name} had no wiring to join")
    patched[name] = [connections + old + wiring + " ;"]

with open(out_file, "w") as out:
    out.write("\n".join(head) + "\n")
    for name in order:
        out.write("\n".join(patched[name]) + "\n")
    out.write("\n".join(tail))
print(f"eco_splice: {len(rerouted)} nets routed again, {len(stubs)} stubs joined")
