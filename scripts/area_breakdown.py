#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+[A-Z]+(?:\s+[^+;]+)?)*)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
SCAN_SWAP = re.compile(r"^sg13g2_dfrbp(q?)_(\d)$")
DELAY = re.compile(r"^sg13g2_dlygate")

CLASSES = [
    ("synthesis", "synthesis netlist"),
    ("removed", "synthesized cells removed"),
    ("scan", "scan flops (swap to sg13g2_sdfrbpq)"),
    ("lockup", "lockup latches and their ties (scan_lockup_*)"),
    ("scan_out", "scan output gates and buffers (scan_out_*)"),
    ("clock", "clock tree (clkbuf_*, clock gates)"),
    ("hold", "hold buffers (hold*)"),
    ("hold_resize", "hold repair resizing to delay cells"),
    ("rebuffer", "timing buffers (rebuffer*)"),
    ("remap", "remapped logic (remap*)"),
    ("resize", "resizing of synthesized cells"),
    ("design_rules", "design-rule repair (fanout*, load*, max*)"),
    ("ports", "port buffers (input*, output*)"),
    ("ties", "tie cells added"),
    ("antenna", "antenna cells"),
    ("spare", "spare cells and their ties (spare_*)"),
    ("other", "other added cells"),
]
LABELS = dict(CLASSES)

NAMED = [
    (re.compile(r"^scan_lockup_"), "lockup"),
    (re.compile(r"^scan_out_(gate|buffer)_"), "scan_out"),
    (re.compile(r"^clk(buf|load|inv)_"), "clock"),
    (re.compile(r"^clock_(tap|branch)_"), "clock"),
    (re.compile(r"^spare_lane\d+_"), "spare"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^rebuffer\d+$"), "rebuffer"),
    (re.compile(r"^(remap|split)\d+$"), "remap"),
    (re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"), "design_rules"),
    (re.compile(r"^(input|output)\d+$"), "ports"),
    (re.compile(r"^ANTENNA_"), "antenna"),
]


class Failure(Exception):
    pass


def microns(text):
    return int(Decimal(text) * 1000)


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no LEF file {path}")
        name = None
        kind = ""
        size = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name, kind, size = words[1], "", None
                elif name is None:
                    continue
                elif words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (microns(words[1]), microns(words[3].rstrip(";")))
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if size is None:
                        raise Failure(f"macro {name} in {path} has no SIZE")
                    masters[name] = (kind, size[0] * size[1])
                    name = None
    if not masters:
        raise Failure("no macro read from the LEF files")
    return masters


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = match.group(2)
            name = name[1:] if name.startswith("\\") else name
            if name in cells:
                raise Failure(f"instance {name} appears twice in {path}")
            cells[name] = match.group(1)
    if not cells:
        raise Failure(f"no instance read from {path}")
    return cells


def read_components(path):
    cells = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if not match:
                    raise Failure(f"{path}: unparsed COMPONENTS header: {line.strip()}")
                declared = int(match.group(1))
                break
        if declared is None:
            raise Failure(f"{path}: no COMPONENTS section")
        for number, line in enumerate(handle, 2):
            if line.startswith("END COMPONENTS"):
                break
            if not line.strip():
                continue
            match = COMPONENT.match(line)
            if not match:
                raise Failure(f"{path}: unparsed line in COMPONENTS: {line.strip()}")
            name = unescape(match.group(1))
            if name in cells:
                raise Failure(f"{path}: component {name} appears twice")
            cells[name] = match.group(2)
        else:
            raise Failure(f"{path}: COMPONENTS has no END")
    if len(cells) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} components, {len(cells)} read")
    return cells


def master_area(masters, master, where):
    if master not in masters:
        raise Failure(f"{where}: master {master} is not in the LEF")
    return masters[master]


def is_filler(kind, master):
    return kind.startswith("CORE SPACER") or re.match(r"^sg13g2_(fill|decap)_", master) is not None


def is_tie(kind, master):
    return kind.startswith("CORE TIE") or master.startswith("sg13g2_tie")


def added_class(name, master, kind):
    for pattern, key in NAMED:
        if pattern.match(name):
            return key
    if kind.startswith("CORE ANTENNACELL") or "antenna" in master:
        return "antenna"
    if is_tie(kind, master):
        return "ties"
    if re.match(r"^sg13g2_s?lgcp", master):
        return "clock"
    return "other"


def breakdown(stage, components, synthesized, masters, first_master):
    rows = {key: [0, 0, 0] for key, _ in CLASSES}
    fillers = [0, 0]
    placed = [0, 0]
    for name, master in components.items():
        kind, area = master_area(masters, master, f"{stage} component {name}")
        if kind.startswith("BLOCK"):
            continue
        if is_filler(kind, master):
            fillers[0] += 1
            fillers[1] += area
            continue
        placed[0] += 1
        placed[1] += area
        if name in synthesized:
            original = synthesized[name]
            if original == master:
                continue
            _, before = master_area(masters, original, f"synthesized instance {name}")
            if SCAN_SWAP.match(original) and master.startswith("sg13g2_sdfrbp"):
                key = "scan"
            elif DELAY.match(master) and not DELAY.match(original):
                key = "hold_resize"
            else:
                key = "resize"
            rows[key][1] += area - before
            rows[key][2] += 1
            continue
        key = added_class(name, master, kind)
        start = first_master.get(name, master)
        if key not in ("hold", "hold_resize") and DELAY.match(master) and not DELAY.match(start):
            _, before = master_area(masters, start, f"{stage} component {name}")
            rows[key][0] += 1
            rows[key][1] += before
            rows["hold_resize"][1] += area - before
            rows["hold_resize"][2] += 1
            continue
        rows[key][0] += 1
        rows[key][1] += area
    for name, master in synthesized.items():
        kind, area = master_area(masters, master, f"synthesized instance {name}")
        if kind.startswith("BLOCK"):
            continue
        rows["synthesis"][0] += 1
        rows["synthesis"][1] += area
        if name not in components:
            rows["removed"][0] -= 1
            rows["removed"][1] -= area
    count = sum(row[0] for row in rows.values())
    total = sum(row[1] for row in rows.values())
    if count != placed[0] or total != placed[1]:
        raise Failure(f"{stage}: classes add up to {count} cells and {um2(total):.3f} um2, "
                      f"the layout places {placed[0]} cells and {um2(placed[1]):.3f} um2")
    return rows, placed, fillers


def um2(area):
    return area / 1e6


def list_table(title, header, lines, widths=None):
    out = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    out.append("")
    for line in [header] + lines:
        out.append(f"   * - {line[0]}")
        out.extend(f"     - {cell}" for cell in line[1:])
    return "\n".join(out)


def number(value):
    return f"{value:,}"


def area_text(area):
    return f"{um2(area):,.0f}"


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    lef_dir = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description="standard-cell growth from synthesis to the layout, by class")
    parser.add_argument("--build", default="build/a818_xcvr")
    parser.add_argument("--netlist", help="synthesized netlist, by default 1_synth.v of the build folder")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(lef_dir, "sg13g2_stdcell.lef"),
                                                     os.path.join(lef_dir, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")])
    parser.add_argument("--stages", nargs="+", default=["2_floorplan", "3_place", "4_cts", "5_global_route", "6_final"],
                        help="stage names, or name=path, in flow order; the last is the final database")
    parser.add_argument("--hold-limit", type=int, help="most hold cells (hold buffers and cells resized to delay cells)")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        netlist = args.netlist or os.path.join(args.build, "1_synth.v")
        if not os.path.isfile(netlist):
            raise Failure(f"no netlist {netlist}")
        synthesized = read_netlist(netlist)
        stages = []
        for item in args.stages:
            stage, _, path = item.partition("=")
            path = path or os.path.join(args.build, f"{stage}.def")
            if not os.path.isfile(path):
                raise Failure(f"no DEF {path}")
            stages.append((stage, path))
        first_master = {}
        results = []
        for stage, path in stages:
            components = read_components(path)
            results.append((stage,) + breakdown(stage, components, synthesized, masters, first_master))
            for name, master in components.items():
                first_master.setdefault(name, master)
    except Failure as failure:
        print(f"area breakdown: FAIL {failure}", file=sys.stderr)
        return 1

    stage, rows, placed, fillers = results[-1]
    synthesis = rows["synthesis"]
    growth = placed[1] - synthesis[1]
    lines = []
    for key, label in CLASSES:
        cells, area, changed = rows[key]
        share = "" if key == "synthesis" else f"{100.0 * area / growth:.1f}"
        lines.append([label, number(cells), number(changed) if changed else "", area_text(area), share])
    lines.append(["placed standard cells", number(placed[0]), "", area_text(placed[1]), "100.0"])
    lines.append(["fillers (not in the total)", number(fillers[0]), "", area_text(fillers[1]), ""])
    print(list_table(f"Standard cells of {stage} by class, against synthesis",
                     ["class", "cells", "cells changed in place", "area (um2)", "share of growth (%)"],
                     lines, [40, 12, 12, 14, 12]))
    print()
    print(f"Synthesis has {number(synthesis[0])} standard cells and {um2(synthesis[1]) / 1e6:.3f} mm2. {stage} places "
          f"{number(placed[0])} and {um2(placed[1]) / 1e6:.3f} mm2, {area_text(growth)} um2 more.")
    print()

    header = ["class"] + [name for name, *_ in results]
    stage_lines = []
    for key, label in CLASSES:
        if all(result[1][key][1] == 0 and result[1][key][0] == 0 for result in results):
            continue
        stage_lines.append([label] + [f"{number(result[1][key][0])} / {area_text(result[1][key][1])}"
                                      for result in results])
    stage_lines.append(["placed standard cells"] + [f"{number(result[2][0])} / {area_text(result[2][1])}"
                                                    for result in results])
    stage_lines.append(["fillers"] + [f"{number(result[3][0])} / {area_text(result[3][1])}" for result in results])
    print(list_table("Cells / area (um2) of each class at each stage", header, stage_lines))

    hold_cells = rows["hold"][0] + rows["hold_resize"][0]
    if args.hold_limit is None:
        return 0
    verdict = "PASS" if hold_cells <= args.hold_limit else "FAIL"
    print()
    print(f"{verdict} {stage}: {number(hold_cells)} hold cells (limit {number(args.hold_limit)})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
