#!/usr/bin/env python3
"""Cells of a flat netlist by unit: unit_cells.py NETLIST LIBERTY [--check].

Registers and macros carry their unit in their names. A gate belongs to the
unit of all the cells it drives, found backwards from the registers, and a
gate whose loads lie in several units is counted as glue.
"""
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    (r"^g_slice\[\d+\]\.", "corr_slice"),
    (r"^u_acc_bank\[\d+\]\.u_sram\.", "sram_acc_1p"),
    (r"^u_acc_bank\[\d+\]\.", "dump_rmw"),
    (r"^u_gate_", "clock_gate"),
    (r"^u_[a-z_]*reset\.", "reset_sync"),
    (r"^u_sample_buf\.", "sram_sample_2p"),
    (r"^u_code_bank\.", "sram_code_1p"),
    (r"^u_([a-z_]+)\.", None),
    (r"^[a-z][\w\[\]]*\$", "rngcorr"),
]


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit or match.group(1)
    return None


def output_pins(liberty_path):
    outputs = defaultdict(set)
    cell = None
    pin = None
    for line in open(liberty_path):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        cells.append((master, name.lstrip("\\"), {pin: net.strip() for pin, net in pins.items()}))
    return cells


def count(netlist, liberty):
    outputs = output_pins(liberty)
    cells = read_netlist(netlist)
    unit = {}
    drivers = {}
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        named = unit_of(name)
        if named and (master.startswith("RM_") or "df" in master or "lgcp" in master or "$" in name
                      or not name.startswith("_")):
            unit[index] = named
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = index
            else:
                loads[net].append(index)

    # Gates take the unit of their loads, backwards from the named cells
    changed = True
    while changed:
        changed = False
        for index, (master, name, pins) in enumerate(cells):
            if index in unit:
                continue
            found = set()
            complete = True
            for pin, net in pins.items():
                if pin not in outputs.get(master, ()):
                    continue
                for load in loads.get(net, []):
                    if load not in unit:
                        complete = False
                    else:
                        found.add(unit[load])
            if complete and found:
                unit[index] = found.pop() if len(found) == 1 else "glue"
                changed = True
    totals = Counter(unit.get(index, "glue") for index in range(len(cells)))
    return totals, len(cells)


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    if len(args) != 2:
        sys.exit("usage: unit_cells.py NETLIST LIBERTY [--check]")
    totals, cell_count = count(*args)
    if sum(totals.values()) != cell_count or cell_count == 0:
        sys.exit(f"FAIL unit cells: counted {sum(totals.values())} of {cell_count} cells")
    for unit, cells in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"{unit:16s} {cells:7d}")
    print(f"{'total':16s} {cell_count:7d}")


if __name__ == "__main__":
    main()
