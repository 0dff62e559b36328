#!/usr/bin/env python3
"""Flow's routed timing against sign-off's, endpoint by endpoint, by path class."""

import argparse
import re
import statistics
import sys
from pathlib import Path

# Flow scene, sign-off mode and corner
SCENES = {
    "slow": ("func", "slow_1p08V_125C"),
    "fast": ("func", "fast_1p32V_m40C"),
    "shift_slow": ("shift", "slow_1p08V_125C"),
    "shift_fast": ("shift", "fast_1p32V_m40C"),
}

# Compared checks: setup at slow, hold at fast and at slow, in both modes
CHECKS = [
    ("slow", "max"), ("slow", "min"), ("fast", "min"),
    ("shift_slow", "max"), ("shift_slow", "min"), ("shift_fast", "min"),
]

CHECK_NAMES = {"max": "setup", "min": "hold"}

CLASSES = ["SRAM reads", "SRAM inputs", "dump and strip", "broadcast", "control", "ports", "scan", "other"]

# Path classes, first match wins
SCAN_PORT = re.compile(r"^(scan_in|scan_out)(\[\d+\])?$|^(scan_en|test_mode)$")
SCAN_PIN = re.compile(r"/(SCD|SCE)$")
MACRO_PIN = re.compile(r"\.u_macro/")
DUMP = re.compile(r"^u_acc_bank\[\d+\]\.u_dump\.")
SLICE = re.compile(r"^(g_slice\[\d+\]\.u_slice)\.")
CONTROL = re.compile(r"^(u_search_ctrl|u_track_loop|u_ahb_regs|u_peak_search)\.|^u_gate_\w+\.u_cell/GATE$"
                     r"|^(lane|dump|code)_enable_retimed\[?")


def is_port(name):
    return "/" not in name and "$" not in name and "." not in name


def path_class(start, end):
    if SCAN_PIN.search(end) or SCAN_PORT.match(start) or SCAN_PORT.match(end):
        return "scan"
    if is_port(start) or is_port(end):
        return "ports"
    if MACRO_PIN.search(start):
        return "SRAM reads"
    if MACRO_PIN.search(end):
        return "SRAM inputs"
    if DUMP.match(end) or DUMP.match(start):
        return "dump and strip"
    end_slice = SLICE.match(end)
    if end_slice:
        start_slice = SLICE.match(start)
        if not start_slice or start_slice.group(1) != end_slice.group(1):
            return "broadcast"
        return "other"
    if CONTROL.search(end):
        return "control"
    return "other"


class Unreadable(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    return path.read_text().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: not a number: {text!r}") from None


def keep_worst(table, side, end, slack, role, start, every=None):
    key = (side, end)
    if key not in table or slack < table[key][0]:
        table[key] = (slack, role, start)
    if every is not None:
        every.setdefault(key, []).append(slack)


def read_flow(folder, scene):
    """Every endpoint's slack ({(side, end): (slack, role, start)}) and the worst list in order."""
    table = {}
    path = folder / f"{scene}_all.tsv"
    lines = read_lines(path)
    if not lines or lines[0] != "side\trole\tslack_ns\tendpoint\tstartpoint":
        raise Unreadable(f"{path}:1: unexpected header")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("max", "min"):
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line!r}")
        side, role, slack, end, start = fields
        keep_worst(table, side, end, number(slack, f"{path}:{line_number}"), role, start)

    worst = {"max": [], "min": []}
    path = folder / f"{scene}.tsv"
    lines = read_lines(path)
    if not lines or lines[0] != "side\trole\tslack_ns\tendpoint\tstartpoint\tlaunch_clock\tcapture_clock":
        raise Unreadable(f"{path}:1: unexpected header")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] not in ("max", "min"):
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line!r}")
        worst[fields[0]].append(fields[3])
    return table, worst


def read_signoff_facts(path):
    """Endpoint slacks from sign-off's sta.tsv: the worst of each endpoint, held to the file's worst slack
    per side, and every path group's."""
    table = {}
    every = {}
    worst = {}
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if ended or not re.fullmatch(r"[a-z_]+", fields[0]):
            raise Unreadable(f"{path}:{line_number}: unparsed line: {line[:120]!r}")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise Unreadable(f"{path}:{line_number}: unparsed line: {line!r}")
            _, side, role, _, slack, end, start = fields
            keep_worst(table, side, end, number(slack, f"{path}:{line_number}"), role, start, every)
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{path}:{line_number}: unparsed line: {line!r}")
            worst[fields[1]] = number(fields[2], f"{path}:{line_number}")
        elif kind == "end":
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end record, so the file is cut short")
    for side in ("max", "min"):
        ends = [slack for (row_side, _), (slack, _, _) in table.items() if row_side == side]
        if side not in worst or not ends:
            raise Unreadable(f"{path}: no {CHECK_NAMES[side]} slacks")
        if abs(min(ends) - worst[side]) > 1e-6:
            raise Unreadable(f"{path}: worst {side} {worst[side]} is not the least endpoint slack {min(ends)}")
    return table, every


REPORT_ROW = re.compile(r"^\s*(-?\d+(\.\d+)?\s+)+\S")
REPORT_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
REPORT_CLOCK = re.compile(r"\((.*) clock(?:ed by)? (\S+)\)$")


def read_signoff_report(path, side, every):
    """Paths of setup.rpt or hold.rpt, each held to sta.tsv's slack at its endpoint. Returns
    [(start, end, slack, launch clock, capture clock)]."""
    paths = []
    path_row = {}
    last = None
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        stripped = line.strip()
        match = REPORT_SLACK.match(line)
        if match:
            if not {"start", "end"} <= path_row.keys():
                raise Unreadable(f"{where}: slack without a start and end")
            path_row["slack"] = float(match.group(1))
            paths.append(path_row)
            path_row = {}
            last = None
        elif stripped.startswith(("Startpoint: ", "Endpoint: ")):
            label, rest = stripped.split(": ", 1)
            key = "start" if label == "Startpoint" else "end"
            name, _, note = rest.partition(" ")
            path_row[key] = name
            last = key
            clock = REPORT_CLOCK.search(note)
            if clock:
                path_row[key + "_clock"] = clock.group(2)
        elif stripped.startswith("(") and last:
            clock = REPORT_CLOCK.search(stripped)
            if not clock:
                raise Unreadable(f"{where}: unparsed line: {line!r}")
            path_row[last + "_clock"] = clock.group(2)
            last = None
        elif stripped.startswith(("Path Group: ", "Path Type: ")):
            if stripped.startswith("Path Type: ") and stripped != f"Path Type: {side}":
                raise Unreadable(f"{where}: path of the wrong type: {line!r}")
            last = None
        elif (not stripped or re.fullmatch(r"-+", stripped) or REPORT_ROW.match(line)
              or re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", stripped)
              or re.match(r"\[WARNING [A-Z]+-\d+\] ", stripped)):
            pass
        else:
            raise Unreadable(f"{where}: unparsed line: {line!r}")
    if path_row:
        raise Unreadable(f"{path}: last path has no slack")
    if not paths:
        raise Unreadable(f"{path}: no paths")

    # A report names a register's endpoint by its instance and sta.tsv by its pin
    for row in paths:
        slacks = [slack for (row_side, end), group_slacks in every.items()
                  if row_side == side and (end == row["end"] or end.startswith(row["end"] + "/"))
                  for slack in group_slacks]
        if not any(abs(slack - row["slack"]) < 6e-5 for slack in slacks):
            raise Unreadable(f"{path}: {row['end']} at {row['slack']} ns has no such slack in sta.tsv")
    return [(row["start"], row["end"], row["slack"], row.get("start_clock", ""), row.get("end_clock", ""))
            for row in paths]


def ranked(table, side, count):
    rows = sorted(((slack, end) for (row_side, end), (slack, _, _) in table.items() if row_side == side))
    return [end for _, end in rows[:count]]


def pair(scene, side, flow, signoff, flow_worst, count):
    """Sign-off's worst endpoints with the flow's slack at each, in sign-off's order; every worst endpoint of
    either side must be found in the other."""
    missing = []
    for end in flow_worst[side][:count]:
        if (side, end) not in signoff:
            missing.append(f"flow's {end}")
    signoff_worst = ranked(signoff, side, count)
    for end in signoff_worst:
        if (side, end) not in flow:
            missing.append(f"sign-off's {end}")
    if missing:
        shown = ", ".join(missing[:5])
        raise Unreadable(f"{scene} {CHECK_NAMES[side]}: {len(missing)} endpoints not paired ({shown})")
    rows = []
    for rank, end in enumerate(signoff_worst, 1):
        signoff_slack, role, start = signoff[(side, end)]
        flow_slack = flow[(side, end)][0]
        rows.append({
            "rank": rank, "end": end, "start": start, "role": role, "class": path_class(start, end),
            "signoff": signoff_slack, "flow": flow_slack, "difference": flow_slack - signoff_slack,
        })
    overlap = len(set(flow_worst[side][:count]) & set(signoff_worst))
    return rows, overlap


def pair_all(scene, side, flow, signoff):
    """Every endpoint of the check, which both sides must time alike"""
    ends = {end for (row_side, end) in signoff if row_side == side}
    flow_ends = {end for (row_side, end) in flow if row_side == side}
    unpaired = sorted(ends ^ flow_ends)
    if unpaired:
        raise Unreadable(f"{scene} {CHECK_NAMES[side]}: {len(unpaired)} endpoints timed on one side only "
                         f"({', '.join(unpaired[:5])})")
    rows = []
    for end in ends:
        signoff_slack, role, start = signoff[(side, end)]
        flow_slack = flow[(side, end)][0]
        rows.append({"class": path_class(start, end), "signoff": signoff_slack, "flow": flow_slack,
                     "difference": flow_slack - signoff_slack})
    return rows


def class_figures(rows):
    """Count, worst sign-off slack, and the difference of the class's worst slacks, the mean and the largest
    difference (flow less sign-off)"""
    if not rows:
        return None
    worst_flow = min(row["flow"] for row in rows)
    worst_signoff = min(row["signoff"] for row in rows)
    differences = [row["difference"] for row in rows]
    return (len(rows), worst_signoff, worst_flow - worst_signoff, statistics.fmean(differences),
            max(differences, key=abs))


def ps(value):
    return f"{value * 1000:+.0f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="folder with one folder of flow TSVs a configuration")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder, one a configuration")
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()

    worst_rows = []
    class_rows = []
    all_rows = []
    report_rows = []
    pairs = ["config\tscene\tcheck\trank\tclass\trole\tsignoff_ns\tflow_ns\tdifference_ns\tendpoint\tstartpoint"]
    try:
        for config in args.configs:
            for scene, side in CHECKS:
                mode, corner = SCENES[scene]
                signoff_dir = args.signoff / config / "timing" / mode / corner
                signoff, every = read_signoff_facts(signoff_dir / "sta.tsv")
                reported = read_signoff_report(signoff_dir / f"{CHECK_NAMES[side]}.rpt", side, every)
                flow, flow_worst = read_flow(args.flow / config, scene)
                rows, overlap = pair(scene, side, flow, signoff, flow_worst, args.count)
                check = CHECK_NAMES[side]

                flow_worst_end = ranked(flow, side, 1)[0]
                flow_worst_slack = flow[(side, flow_worst_end)][0]
                top100 = rows[:100]
                worst_rows.append([
                    config, scene, check, f"{rows[0]['signoff']:.3f}", f"{flow_worst_slack:.3f}",
                    ps(flow_worst_slack - rows[0]["signoff"]),
                    ps(max((row["difference"] for row in top100), key=abs)),
                    f"{overlap}/{args.count}",
                    rows[0]["end"],
                ])
                for name in CLASSES:
                    in100 = class_figures([row for row in rows[:100] if row["class"] == name])
                    in200 = class_figures([row for row in rows if row["class"] == name])
                    if not in200:
                        continue
                    cells = [config, scene, check, name]
                    for figures in (in100, in200):
                        if figures:
                            count, worst, worst_difference, mean, largest = figures
                            cells += [count, f"{worst:.3f}", ps(worst_difference), ps(mean), ps(largest)]
                        else:
                            cells += [0, "", "", "", ""]
                    class_rows.append(cells)
                everything = pair_all(scene, side, flow, signoff)
                for name in CLASSES:
                    figures = class_figures([row for row in everything if row["class"] == name])
                    if figures:
                        count, worst, worst_difference, mean, largest = figures
                        all_rows.append([config, scene, check, name, count, f"{worst:.3f}", ps(worst_difference),
                                         ps(mean), ps(largest)])
                for start, end, slack, launch, capture in sorted(reported, key=lambda path: path[2])[:1]:
                    report_rows.append([config, scene, check, f"{slack:.4f}", launch, capture, start, end])
                for row in rows:
                    pairs.append("\t".join(str(cell) for cell in (
                        config, scene, check, row["rank"], row["class"], row["role"], f"{row['signoff']:.6f}",
                        f"{row['flow']:.6f}", f"{row['difference']:.6f}", row["end"], row["start"])))
    except Unreadable as error:
        print(f"correlate: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "pairs.tsv").write_text("\n".join(pairs) + "\n")
    text = [
        "Worst slack (ns) and difference (ps, flow less sign-off); the largest difference over sign-off's 100",
        f"worst endpoints; how many of sign-off's {args.count} worst are among the flow's.",
        "",
        rst_table(["config", "scene", "check", "sign-off", "flow", "diff", "max diff 100", "shared",
                   "sign-off's worst endpoint"], worst_rows),
        "",
        "By path class over sign-off's 100 and 200 worst endpoints: count, worst sign-off slack (ns), difference",
        "of the class's worst slacks, mean difference and largest difference (ps, flow less sign-off).",
        "",
        rst_table(["config", "scene", "check", "class",
                   "n100", "worst", "diff", "mean", "max", "n200", "worst", "diff", "mean", "max"], class_rows),
        "",
        "By path class over every endpoint of the check, as above.",
        "",
        rst_table(["config", "scene", "check", "class", "ends", "worst", "diff", "mean", "max"], all_rows),
        "",
        "Sign-off's worst reported path of each check, as its report gives it.",
        "",
        rst_table(["config", "scene", "check", "slack", "launch", "capture", "startpoint", "endpoint"], report_rows),
        "",
    ]
    (args.out / "correlation.rst").write_text("\n".join(text))
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
