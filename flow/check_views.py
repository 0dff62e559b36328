# Hand-off views against the routed layout and its timing
#
# Run as: python check_views.py VIEWS_DIR DEF GDS TIMING_DIR VIEW[=PERIOD].., where TIMING_DIR holds the
# files of check_views_timing.tcl and views_sdc.tcl, and each VIEW names a constraint view, its mode
# before the first underscore, with the clk_core period that it must give. The first view of each mode is
# the one its models were written under. Exits 1 on any finding.

import math
import re
import sys
from pathlib import Path

import klayout.db as db

views, def_file, gds_file, timing_dir = (Path(argument) for argument in sys.argv[1:5])

# Constraint views and their clk_core periods, None where the period is the mode's own
sdc_views = {}
for argument in sys.argv[5:]:
    name, _, period = argument.partition("=")
    sdc_views[name] = float(period) if period else None
if not sdc_views:
    sys.exit("no constraint view named")
corners = {
    "slow": {"cells": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0},
    "typ": {"cells": "typ_1p20V_25C", "voltage": 1.20, "temperature": 25.0},
    "fast": {"cells": "fast_1p32V_m40C", "voltage": 1.32, "temperature": -40.0},
}
# Capacitance scale of each RC corner's SPEF against the nominal extraction
rc_scale = {"rcmax": 1.12, "rcnom": 1.0, "rcmin": 0.88}
clock_ports = {"clk_core", "clk_smp", "hclk"}
supplies = {"VDD", "VSS"}
block_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
chip_layers = {"TopMetal2", "TopVia2"}
# GDS layer numbers in the kit's map; pins are drawn on datatype 2 and named on 25
gds_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
gds_boundary = (189, 4)
gds_chip_layers = {133, 134}
fill_cells = re.compile(r"sg13g2_fill_\d+$")

# A model arc may differ from the routed timing by 5 ps plus 0.5% of the routed figure
tolerance_ns = 0.005
tolerance_share = 0.005

findings = []


def finding(text):
    findings.append(text)


def nm(value):
    return int(round(float(value) * 1000))


# LEF abstract

def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(nm(value) for value in words[-4:])
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
    return macro


# DEF: outline, pins, cells and routed nets

def transform(box, origin, orientation):
    x1, y1, x2, y2 = box
    rotate = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orientation]
    (ax, ay), (bx, by) = rotate(x1, y1), rotate(x2, y2)
    return (min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1])


def read_def(path):
    design = {"pins": {}, "cells": 0, "routed_nets": set()}
    section = None
    entry = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(values[:4])
            elif words[0] in ("PINS", "COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                entry += words
                if words[-1] == ";":
                    read_def_pin(entry, design["pins"])
                    entry = []
            elif section == "COMPONENTS" and words[0] == "-":
                if not fill_cells.match(words[2]):
                    design["cells"] += 1
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                if "ROUTED" in words:
                    design["routed_nets"].add(net)
    return design


def read_def_pin(words, pins):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pins[name] = pin
    layers = []
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            layers = []
        elif word == "LAYER":
            x1, y1, x2, y2 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
            layers.append((words[index + 1], (x1, y1, x2, y2)))
        elif word in ("PLACED", "FIXED"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            for layer, box in layers:
                pin["shapes"].append((layer, transform(box, origin, words[index + 5])))


lef = read_lef(views / "rngcorr.lef")
layout = read_def(def_file)
print(f"LEF: {len(lef['pins'])} pins, DEF: {len(layout['pins'])} pins, {layout['cells']} cells without fill")

# Size and pins against the DEF
die = layout["die"]
if die[:2] != (0, 0) or lef.get("size") != (die[2] - die[0], die[3] - die[1]):
    finding(f"LEF size {lef.get('size')} differs from the DEF's die {die}")
for name in sorted(set(lef["pins"]) ^ set(layout["pins"])):
    finding(f"pin {name} is in only one of LEF and DEF")
for name in sorted(set(lef["pins"]) & set(layout["pins"])):
    abstract, placed = lef["pins"][name], layout["pins"][name]
    if (abstract["direction"], abstract["use"]) != (placed["direction"], placed["use"]):
        finding(f"pin {name}: LEF {abstract['direction']} {abstract['use']}, DEF {placed['direction']} {placed['use']}")
    if sorted(abstract["shapes"]) != sorted(placed["shapes"]):
        finding(f"pin {name}: LEF shapes {sorted(abstract['shapes'])[:3]} differ from DEF shapes {sorted(placed['shapes'])[:3]}")
    for layer, box in abstract["shapes"]:
        if box[0] < 0 or box[1] < 0 or box[2] > die[2] or box[3] > die[3]:
            finding(f"pin {name} reaches outside the die on {layer}")
        if layer not in block_layers:
            finding(f"pin {name} on {layer}")
for name in supplies:
    layers = {layer for layer, box in lef["pins"].get(name, {"shapes": []})["shapes"]}
    if layers != {"TopMetal1"}:
        finding(f"supply pin {name} on {sorted(layers)}, not on TopMetal1 alone")

# Obstructions on each block layer and none on the chip's
# The abstract's obstructions take in each pin's own wire, so they overlap the
# inner end of the pins; the chip reaches a signal pin from outside, at the edge.
for layer in block_layers:
    if not lef["obstructions"].get(layer):
        finding(f"LEF has no obstruction on {layer}")
for layer in lef["obstructions"]:
    if layer in chip_layers or layer not in block_layers:
        finding(f"LEF obstruction on {layer}")
for name, pin in lef["pins"].items():
    if name not in supplies and not any(box[0] == 0 or box[1] == 0 or box[2] == die[2] or box[3] == die[3]
                                        for layer, box in pin["shapes"]):
        finding(f"pin {name} does not reach the die's edge")

# Size, pin shapes and labels against the GDS
stream = db.Layout()
stream.read(str(gds_file))
top = stream.top_cell()
scale = round(stream.dbu * 1000, 6)


def top_shapes(number, datatype):
    index = stream.find_layer(number, datatype)
    return [] if index is None else list(top.shapes(index).each())


boundary = [shape.bbox() for shape in top_shapes(*gds_boundary)]
if len(boundary) != 1 or (boundary[0].left, boundary[0].bottom, boundary[0].width() * scale, boundary[0].height() * scale) != (0, 0, *lef["size"]):
    finding(f"GDS boundary {boundary} differs from the LEF size {lef['size']}")
gds_pins = {}
gds_labels = {}
for layer, number in gds_numbers.items():
    boxes = [shape.bbox() for shape in top_shapes(number, 2)]
    gds_pins[layer] = {(int(box.left * scale), int(box.bottom * scale), int(box.right * scale), int(box.top * scale)) for box in boxes}
    gds_labels[layer] = [(shape.text_string, shape.text_pos.x * scale, shape.text_pos.y * scale) for shape in top_shapes(number, 25) if shape.is_text()]
lef_boxes = {layer: set() for layer in gds_numbers}
for name, pin in lef["pins"].items():
    for layer, box in pin["shapes"]:
        lef_boxes.setdefault(layer, set()).add(box)
        if box not in gds_pins.get(layer, set()):
            finding(f"pin {name}: no GDS pin shape {box} on {layer}")
    named = [(x, y) for label_layer, labels in gds_labels.items() for text, x, y in labels if text == name]
    inside = [(x, y) for x, y in named for layer, box in pin["shapes"] if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not inside:
        finding(f"pin {name}: no GDS label on its shapes")
for layer, boxes in gds_pins.items():
    for box in sorted(boxes - lef_boxes.get(layer, set()))[:5]:
        finding(f"GDS pin shape {box} on {layer} is no LEF pin")
if top.name != lef.get("name"):
    finding(f"GDS top cell {top.name} and LEF macro {lef.get('name')} differ")
for index in stream.layer_indexes():
    if stream.get_info(index).layer in gds_chip_layers and not top.bbox_per_layer(index).empty():
        finding(f"GDS has shapes on {stream.get_info(index)} (TopVia2 or TopMetal2)")

# Netlists: ports and cells of the layout
ports = {name for name in lef["pins"] if name not in supplies}


def netlist_ports_and_cells(path):
    text = path.read_text()
    names = set()
    for kind, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([\w\\\[\]$.]+)\s*;", text, re.M):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            names |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            names.add(name)
    cells = len(re.findall(r"^\s*sg13g2_\w+\s|^\s*RM_IHPSG13_\w+\s", text, re.M))
    return names, cells


for netlist, expected in (("rngcorr.v", ports), ("rngcorr_pg.v", ports | supplies)):
    names, cells = netlist_ports_and_cells(views / netlist)
    if names != expected:
        finding(f"{netlist}: ports differ from the LEF's: {sorted(names ^ expected)[:5]}")
    if cells != layout["cells"]:
        finding(f"{netlist}: {cells} cells against {layout['cells']} in the DEF without fill")

# Parasitics: every routed net, and each corner's capacitance scale
for rc, scale_factor in rc_scale.items():
    spef = views / f"rngcorr_{rc}.spef"
    with open(spef) as handle:
        head = [next(handle) for _ in range(20)]
    unit = [line.split() for line in head if line.startswith("*C_UNIT")]
    if not unit or not math.isclose(float(unit[0][1]), scale_factor) or unit[0][2] != "PF":
        finding(f"{spef.name}: C_UNIT {unit} where {scale_factor} PF is expected")
spef_nets = set()
name_map = {}
with open(views / "rngcorr_rcnom.spef") as handle:
    for line in handle:
        if line.startswith("*D_NET"):
            name = line.split()[1]
            spef_nets.add(name_map.get(name, name))
        elif line.startswith("*") and line[1:2].isdigit():
            key, value = line.split()[:2]
            name_map[key] = value
unextracted = {name.replace("\\", "") for name in layout["routed_nets"]} - {name.replace("\\", "") for name in spef_nets}
if unextracted:
    finding(f"{len(unextracted)} routed nets have no parasitics, such as {sorted(unextracted)[:3]}")

# Constraints: plain SDC, each clock, the grade's period, the mode's test pins
case_values = {"func": "0", "shift": "1"}


def view_mode(view):
    return view.split("_")[0]


model_views = {}
for view in sdc_views:
    model_views.setdefault(view_mode(view), view)

for view, period in sdc_views.items():
    mode = view_mode(view)
    text = (views / f"rngcorr_{view}.sdc").read_text()
    if re.search(r"^\s*(source|if|set |proc)\b|clock_tree_built|at_mean_arrival", text, re.M):
        finding(f"rngcorr_{view}.sdc holds flow settings or Tcl")
    if "-library" in text:
        finding(f"rngcorr_{view}.sdc names a library, which ties it to one corner")
    for clock in sorted(clock_ports):
        if not re.search(rf"create_clock -name {clock} .*get_ports {{{clock}}}", text):
            finding(f"rngcorr_{view}.sdc has no clock {clock}")
        if f"set_propagated_clock [get_clocks {{{clock}}}]" not in text:
            finding(f"rngcorr_{view}.sdc does not propagate {clock}")
    written = re.search(r"create_clock -name clk_core -period ([0-9.]+) ", text)
    if period is not None and (written is None or not math.isclose(float(written.group(1)), period, abs_tol=1e-4)):
        finding(f"rngcorr_{view}.sdc gives clk_core {written.group(1) if written else 'no'} period, not {period} ns")
    for port in ("test_mode", "scan_en"):
        if not re.search(rf"set_case_analysis {case_values[mode]} \[get_ports {{{port}}}\]", text):
            finding(f"rngcorr_{view}.sdc does not hold {port} at {case_values[mode]}")


# Liberty models

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for token in re.findall(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,\\"]+|[(){}:;,]', text):
        yield token


def liberty_group(tokens):
    """Attributes and subgroups up to the closing brace"""
    group = {"attributes": {}, "groups": []}
    words = []
    for token in tokens:
        if token == "}":
            return group
        if token == "{":
            kind, arguments = words[0], [word.strip('"') for word in words[2:-1] if word != ","]
            child = liberty_group(tokens)
            child.update(kind=kind, arguments=arguments)
            group["groups"].append(child)
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                group["attributes"][words[0]] = " ".join(words[2:]).strip('"')
            elif len(words) >= 3 and words[1] == "(":
                group["attributes"][words[0]] = [word.strip('"') for word in words[2:-1] if word != ","]
            words = []
        else:
            words.append(token)
    return group


def read_liberty(path):
    tokens = liberty_tokens(path.read_text())
    root = liberty_group(tokens)
    return root["groups"][0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def table_value(table, templates, conditions):
    """Lookup with linear interpolation and extrapolation at the given conditions"""
    template = templates.get(table["arguments"][0] if table["arguments"] else "scalar", {"attributes": {}})["attributes"]
    values = numbers(table["attributes"]["values"])
    axes = []
    for axis in (1, 2):
        variable = template.get(f"variable_{axis}")
        if variable is None:
            break
        index = table["attributes"].get(f"index_{axis}", template.get(f"index_{axis}"))
        axes.append((numbers(index), conditions[variable]))

    def bracket(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(points) - 2, sum(1 for point in points if point <= value) - 1))
        return low, low + 1, (value - points[low]) / (points[low + 1] - points[low])

    if not axes:
        return values[0]
    if len(axes) == 1:
        low, high, share = bracket(*axes[0])
        return values[low] + share * (values[high] - values[low])
    (points_1, value_1), (points_2, value_2) = axes
    low_1, high_1, share_1 = bracket(points_1, value_1)
    low_2, high_2, share_2 = bracket(points_2, value_2)
    width = len(points_2)

    def at(row, column):
        return values[row * width + column]

    near = at(low_1, low_2) + share_2 * (at(low_1, high_2) - at(low_1, low_2))
    far = at(high_1, low_2) + share_2 * (at(high_1, high_2) - at(high_1, low_2))
    return near + share_1 * (far - near)


arc_kinds = {
    ("setup_rising", False): "setup", ("hold_rising", False): "hold",
    ("rising_edge", False): "late", ("rising_edge", True): "early",
    ("max_clock_tree_path", False): "insertion_max", ("min_clock_tree_path", False): "insertion_min",
    ("minimum_period", False): "period",
}
table_names = {"setup": "constraint", "hold": "constraint", "late": "cell", "early": "cell",
               "insertion_max": "cell", "insertion_min": "cell", "period": "constraint"}
summary = []

layout_slack = {}
for view in sdc_views:
    layout_slack[view] = {}
    for line in (timing_dir / f"sdc_{view}.slack").read_text().splitlines():
        check, corner, value = line.split()
        layout_slack[view][(check, corner)] = float(value)

# Each mode's models against the routed timing under every constraint view of that mode
for view in sdc_views:
    mode = view_mode(view)
    loads = {port: float(load) for load, port in re.findall(
        r"set_load -pin_load ([0-9.]+) \[get_ports {(.*?)}\]", (views / f"rngcorr_{view}.sdc").read_text())}
    for corner, settings in corners.items():
        name = f"rngcorr_{mode}_{settings['cells']}"
        path = views / f"{name}.lib"
        library = read_liberty(path)
        attributes = library["attributes"]
        if library["arguments"] != [name]:
            finding(f"{path.name}: library named {library['arguments']}")
        if not (math.isclose(float(attributes.get("nom_voltage", "nan")), settings["voltage"])
                and math.isclose(float(attributes.get("nom_temperature", "nan")), settings["temperature"])):
            finding(f"{path.name}: made at {attributes.get('nom_voltage')} V and {attributes.get('nom_temperature')} C")
        templates = {group["arguments"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
        cells = [group for group in library["groups"] if group["kind"] == "cell"]
        if [cell["arguments"] for cell in cells] != [["rngcorr"]]:
            finding(f"{path.name}: cells {[cell['arguments'] for cell in cells]}")
            continue
        pins = {}
        for group in cells[0]["groups"]:
            if group["kind"] == "pin":
                pins[group["arguments"][0]] = group
            elif group["kind"] == "bus":
                for pin in group["groups"]:
                    if pin["kind"] == "pin":
                        pins[pin["arguments"][0]] = pin
        if set(pins) != ports:
            finding(f"{path.name}: pins differ from the LEF's: {sorted(set(pins) ^ ports)[:5]}")
        for port, pin in pins.items():
            direction = pin["attributes"].get("direction", "").upper()
            if port in lef["pins"] and direction != lef["pins"][port]["direction"]:
                finding(f"{path.name}: pin {port} is {direction}, {lef['pins'][port]['direction']} in the LEF")

        # Model arcs at zero slew and at each output's load
        model = {}
        for port, pin in pins.items():
            for timing in pin["groups"]:
                if timing["kind"] != "timing":
                    continue
                timing_type = timing["attributes"].get("timing_type", "combinational")
                kind = arc_kinds.get((timing_type, "sdf_cond" in timing["attributes"]))
                if kind is None:
                    # Pulse widths are the cells' own and are not compared; any other arc is unexpected
                    if timing_type != "min_pulse_width":
                        finding(f"{path.name}: {timing_type} arc at {port} is not checked")
                    continue
                related = timing["attributes"].get("related_pin", port)
                # An output's own wire inside the block stands in the model as the pin's capacitance
                load = loads.get(port, 0.0) + float(pin["attributes"].get("capacitance", 0.0))
                conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                              "input_net_transition": 0.0, "total_output_net_capacitance": load}
                for table in timing["groups"]:
                    for edge in ("rise", "fall"):
                        if table["kind"] == f"{edge}_{table_names[kind]}" or table["kind"] == f"{table_names[kind]}_{edge}":
                            model[(kind, port, related, edge)] = table_value(table, templates, conditions)

        reference = {}
        timing_file = timing_dir / f"timing_{view}_{corner}.tsv"
        for line in timing_file.read_text().splitlines():
            kind, port, clock, edge, value = line.split()
            if kind == "slack":
                # The SDC view read back on the netlist view against the block's SDC on the database
                expected = layout_slack[view].get((port, corner))
                if expected is None or abs(float(value) - expected) > 0.001:
                    finding(f"rngcorr_{view}.sdc: worst {port} slack at {corner} is {value} ns, {expected} ns with the block's SDC")
                continue
            # The figures name the clock; the model names its port, which is the clock's own name here
            reference[(kind, port, clock, edge)] = float(value)

        # The least period carries the setup uncertainty, a share of the grade's period, so it is compared
        # only under the view that the models were written with
        if view != model_views[mode]:
            model = {key: value for key, value in model.items() if key[0] != "period"}
            reference = {key: value for key, value in reference.items() if key[0] != "period"}

        worst = {kind: (0.0, None) for kind in table_names}
        for key in sorted(set(model) | set(reference)):
            if key not in model:
                finding(f"{path.name}: no arc for {' '.join(key)} (routed {reference[key]:.3f} ns)")
                continue
            if key not in reference:
                finding(f"{path.name}: arc {' '.join(key)} of {model[key]:.3f} ns has no path in the routed design")
                continue
            difference = model[key] - reference[key]
            group = key[0]
            if abs(difference) >= abs(worst[group][0]):
                worst[group] = (difference, key)
            if abs(difference) > tolerance_ns + tolerance_share * abs(reference[key]):
                finding(f"{path.name}: {' '.join(key)} is {model[key]:.4f} ns in the model and {reference[key]:.4f} ns routed")
        summary.append((view, corner, len(reference), worst))

kinds = list(table_names)
print(f"Liberty models against the routed timing: largest difference, model minus routed, in ps "
      f"(tolerance {tolerance_ns * 1000:.0f} ps + {tolerance_share:.1%})")
print(f"{'view':10}{'corner':7}{'arcs':>5}" + "".join(f"{kind:>14}" for kind in kinds))
for view, corner, count, worst in summary:
    print(f"{view:10}{corner:7}{count:5}" + "".join(f"{worst[kind][0] * 1000:+14.1f}" for kind in kinds))
for text in findings[:60]:
    print("FAIL", text)
if len(findings) > 60:
    print(f"... and {len(findings) - 60} more")
print(f"views checked: {len(findings)} findings")
sys.exit(1 if findings else 0)
