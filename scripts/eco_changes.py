#!/usr/bin/env python3
import argparse
import csv
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
REGISTER = re.compile(r"^sg13g2_(sdf|df|dlh|dll|sighold)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
LOCATION = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco changes: FAIL no COMPONENTS section in {path}")
    cells = {}
    for match in COMPONENT.finditer(text[start:end]):
        name, master, rest = match.groups()
        if not master.startswith("sg13g2_") or FILL.match(master):
            continue
        place = LOCATION.search(rest)
        if place is None:
            sys.exit(f"eco changes: FAIL {name} in {path} has no placement")
        cells[name] = (master, place.groups())
    if not cells:
        sys.exit(f"eco changes: FAIL no standard cell read from {path}")
    return cells


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"eco changes: FAIL no UNITS DISTANCE MICRONS in {path}")


def write_list(path, start, final, added, removed, resized, moved, scales):
    def cell(cells, name, scale):
        if name not in cells:
            return ["", "", "", ""]
        master, (x, y, orient) = cells[name]
        return [master, f"{int(x) / scale:.3f}", f"{int(y) / scale:.3f}", orient]

    with open(path, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["change", "instance", "master_before", "x_before_um", "y_before_um", "orient_before",
                        "master_after", "x_after_um", "y_after_um", "orient_after"])
        for change, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in sorted(names):
                table.writerow([change, name.replace("\\", "")] + cell(start, name, scales[0])
                               + cell(final, name, scales[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen start")
    parser.add_argument("--final", required=True, help="DEF after the last round")
    parser.add_argument("--limit", type=float, default=0.03, help="share of the start's standard cells")
    parser.add_argument("--list", help="CSV of every changed cell, by instance")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    kept = [name for name in final if name in start]
    resized = [name for name in kept if final[name][0] != start[name][0]]
    moved = [name for name in kept if final[name][0] == start[name][0] and final[name][1] != start[name][1]]
    registers = [name for name in added if REGISTER.match(final[name][0])]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    allowed = args.limit * len(start)

    print(f"eco changes: {len(start)} standard cells at the start without fill, {len(final)} after")
    print(f"eco changes: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    if args.list:
        write_list(args.list, start, final, added, removed, resized, moved, (units(args.start), units(args.final)))
        print(f"eco changes: {changed} changed cells listed in {args.list}")
    failures = 0
    share = 100.0 * changed / len(start)
    if changed <= allowed:
        print(f"PASS {changed} cells changed, {share:.2f}% of the start, at most {100.0 * args.limit:.2f}%")
    else:
        print(f"FAIL {changed} cells changed, {share:.2f}% of the start, over {100.0 * args.limit:.2f}%")
        failures += 1
    if registers:
        print(f"FAIL {len(registers)} flops or latches added, such as {registers[0]}")
        failures += 1
    else:
        print("PASS no flop or latch added")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
