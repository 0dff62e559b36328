"""Picture of a metal-only patch: picture_eco.py DEF NETS STUBS PNG [WIDTH].

Draws the bus region of the patched layout: every cell as an outline, the
spare cells (those in use filled), the wires of the nets that the patch
routed again, the stubs that join old wiring, and the hclk leaf wires, and
writes a PNG with KLayout.
"""
import re
import sys
from pathlib import Path

import klayout.db as db

from picture_clock import save_picture, segments_of


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: picture_eco.py DEF NETS STUBS PNG [WIDTH]")
    def_path, nets_path, stubs_path, png = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 800

    routed = set()
    for line in open(nets_path):
        words = line.split()
        if words and words[0] in ("new", "lost"):
            routed.add(words[1])
    stubs = {}
    for line in open(stubs_path):
        words = line.split()
        if words and words[0] == "reroute":
            routed.add(words[1])
        elif words and words[0] == "stub":
            stubs[words[2]] = [int(value) for value in words[4:8]]

    text = Path(def_path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)", section):
        cells.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu))

    patch_wires = []
    clock_wires = []
    used_spares = set()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if name in routed:
            patch_wires.append(segments_of(block, dbu))
            if not re.search(r"_tie\d+_low$", name):
                used_spares.update(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", block))
        elif name.endswith("_hclk"):
            clock_wires.append(segments_of(block, dbu))
    patch_length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for net in patch_wires for a, b in net)

    xs = [x for net in patch_wires for segment in net for x, _ in segment]
    ys = [y for net in patch_wires for segment in net for _, y in segment]
    if not xs or len(stubs) == 0:
        sys.exit(f"FAIL picture: no patch wires or stubs in {def_path}")
    window = db.DBox(min(xs) - 30, max(0, min(ys) - 30), max(xs) + 30, max(ys) + 30)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rngcorr")
    names = ["cell", "clock", "patch", "spare", "spare_used", "stub"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names, start=1)}
    for name, master, x, y in cells:
        if not window.contains(db.DPoint(x, y)) or master.startswith("sg13g2_fill") or master.startswith("RM_"):
            continue
        box = db.DBox(x, y, x + 3.0, y + 3.78)
        if name.startswith("spare_"):
            layer = "spare_used" if name in used_spares else "spare"
            top.shapes(layers[layer]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)
    for net in clock_wires:
        for start, end in net:
            top.shapes(layers["clock"]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.8))
    for net in patch_wires:
        for start, end in net:
            top.shapes(layers["patch"]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.9))
    for net, (x1, y1, x2, y2) in stubs.items():
        centre = db.DPoint((x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu)
        top.shapes(layers["stub"]).insert(db.DBox(centre.x - 2.5, centre.y - 2.5, centre.x + 2.5, centre.y + 2.5))

    colors = {"cell": (0xc8c8c8, 0xffffff, 1), "spare": (0xd68910, 0xffffff, 1), "spare_used": (0xd68910, 0xf5b041, 0),
              "clock": (0x9aa7c7, 0x9aa7c7, 0), "patch": (0xc0392b, 0xc0392b, 0), "stub": (0x1f3fbf, 0x3f6fff, 0)}
    height = int(width * window.height() / window.width())
    save_picture(layout, layers, colors, window, png, width, height)
    print(f"picture: {len(patch_wires)} nets routed again ({patch_length:.0f} um), {len(stubs)} stubs, "
          f"{len(used_spares)} spares in use, written to {png}")


if __name__ == "__main__":
    main()
