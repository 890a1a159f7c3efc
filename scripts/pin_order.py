#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="pin order of a block by edge, from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and units and section):
        sys.exit("pin_order: the DEF has no DIEAREA, UNITS or PINS section")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    scale = float(units.group(1))

    rows = []
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        if not name or not place:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        x, y = int(place.group(1)), int(place.group(2))
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(gaps, key=gaps.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name.group(1).replace("\\", ""), layer.group(1) if layer else "", x / scale, y / scale))
    if not rows:
        sys.exit("pin_order: no placed signal pin")

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    print("edge,position,pin,layer,x_um,y_um")
    for edge, along, pin, layer, x, y in sorted(rows, key=lambda row: (order[row[0]], row[1])):
        print(f"{edge},{along / scale:.3f},{pin},{layer},{x:.3f},{y:.3f}")


if __name__ == "__main__":
    main()
