"""Picture of a routed layout's clock: picture_clock.py DEF SRAM_LEF_DIR PNG [WIDTH].

Draws the die, the SRAMs, the clk_core trunk (the nets with the trunk's
routing rule) over the leaf clock wires, the trunk's cells, the regional
clock gates and the spare-cell groups, and writes a PNG with KLayout.
"""
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def macro_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        text = lef.read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def segments_of(block, dbu):
    """Wire segments of a DEF net's routing, in um, vias and patches left out."""
    segments = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        previous = None
        for x, y in POINT.findall(statement.split("RECT")[0]):
            x = previous[0] if x == "*" else int(x) / dbu
            y = previous[1] if y == "*" else int(y) / dbu
            if previous is not None and (x, y) != previous:
                segments.append((previous, (x, y)))
            previous = (x, y)
    return segments


def save_picture(layout, layers, colors, window, png, width, height):
    """Draws the layers in their order, each as colors gives it (frame, fill, dither pattern), and writes a PNG."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, layer in layers.items():
        frame, fill, pattern = colors[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window)
    view.save_image(png, width, height)


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)", section):
        components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu))
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        if "USE CLOCK" not in block:
            continue
        trunk = "NONDEFAULTRULE clock_trunk" in block
        nets.append((trunk, segments_of(block, dbu)))
    return die, components, nets


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: picture_clock.py DEF SRAM_LEF_DIR PNG [WIDTH]")
    def_path, lef_dir, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 700
    sizes = macro_sizes(lef_dir)
    die, components, nets = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rngcorr")
    layers = {name: layout.layer(index, 0) for index, name in
              enumerate(["die", "macro", "leaf", "trunk", "trunk_cell", "gate", "unit_gate", "group_gate", "spare"],
                        start=1)}

    top.shapes(layers["die"]).insert(db.DBox(*die))
    gates = {"gate": 0, "unit_gate": 0, "group_gate": 0}
    spare_groups = set()
    for name, master, x, y in components:
        if master in sizes:
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + sizes[master][0], y + sizes[master][1]))
        elif master.startswith("sg13g2_") and "lgcp" in master:
            region = re.match(r"u_gate_([a-z]+)[0-9]*\.u_cell$", name)
            if region is None:
                kind = "group_gate"
            elif region.group(1) in ("lane", "dump", "code"):
                kind = "gate"
            else:
                kind = "unit_gate"
            top.shapes(layers[kind]).insert(db.DBox(x - 12, y - 12, x + 12, y + 12))
            gates[kind] += 1
        elif name.startswith(("clk_core_trunk", "clk_core_tap", "clk_core_pad")):
            top.shapes(layers["trunk_cell"]).insert(db.DBox(x - 5, y - 5, x + 5, y + 5))
        elif name.startswith("spare_"):
            top.shapes(layers["spare"]).insert(db.DBox(x - 4, y - 4, x + 4, y + 4))
            spare_groups.add(name.rsplit("_", 1)[0])
    trunk_length = 0.0
    for trunk, segments in nets:
        layer = layers["trunk" if trunk else "leaf"]
        for start, end in segments:
            path = db.DPath([db.DPoint(*start), db.DPoint(*end)], 5.0 if trunk else 1.2)
            top.shapes(layer).insert(path)
            if trunk:
                trunk_length += abs(end[0] - start[0]) + abs(end[1] - start[1])
    if gates["gate"] != 17 or gates["unit_gate"] != 15 or trunk_length == 0.0:
        sys.exit(f"FAIL picture: {gates['gate']} regional gates, {gates['unit_gate']} unit gates and "
                 f"{trunk_length:.0f} um of trunk in {def_path}")

    colors = {"die": (0x000000, 0xffffff, 0), "macro": (0x2f6b2f, 0x9fd49f, 1), "leaf": (0x9aa7c7, 0x9aa7c7, 0),
              "trunk": (0xc0392b, 0xc0392b, 0), "trunk_cell": (0x7b241c, 0x7b241c, 0), "gate": (0x1f3fbf, 0x3f6fff, 0),
              "unit_gate": (0x6c3483, 0xbb8fce, 0), "group_gate": (0x117864, 0x48c9b0, 0),
              "spare": (0xd68910, 0xf5b041, 0)}
    height = int(width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    save_picture(layout, layers, colors, db.DBox(*die).enlarged(20, 20), png, width, height)
    print(f"picture: {gates['gate']} regional gates, {gates['unit_gate']} unit gates, {gates['group_gate']} group gates, {trunk_length:.0f} um of trunk wire, {len(spare_groups)} spare groups, written to {png}")


if __name__ == "__main__":
    main()
