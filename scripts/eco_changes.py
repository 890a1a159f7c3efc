#!/usr/bin/env python3
import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen start")
    parser.add_argument("--final", required=True, help="DEF after the last round")
    parser.add_argument("--limit", type=float, default=0.03, help="share of the start's standard cells")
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
