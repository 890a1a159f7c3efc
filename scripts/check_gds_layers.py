#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

FORBIDDEN = ("TopMetal2", "TopVia2")
REQUIRED = ("TopMetal1",)


def layer_numbers(properties_file):
    numbers = defaultdict(set)
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if "." not in name or "/" not in source:
            continue
        layer = source.split("@")[0].split("/")[0]
        if layer.isdigit():
            numbers[name.split(".")[0]].add(int(layer))
    return numbers


def count_shapes(layout, top, layer_number):
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            total += 1
            iterator.next()
    return total


def main():
    parser = argparse.ArgumentParser(description="layers that the block's GDS must and must not hold")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", help="top cell; default: the only top cell")
    args = parser.parse_args()

    try:
        numbers = layer_numbers(args.layer_properties)
        for name in FORBIDDEN + REQUIRED:
            if len(numbers.get(name, ())) != 1:
                raise ValueError(f"{args.layer_properties} gives {name} as layers {sorted(numbers.get(name, ()))}")
        if not Path(args.gds).is_file():
            raise ValueError(f"{args.gds} does not exist")
        layout = db.Layout()
        layout.read(args.gds)
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise ValueError(f"{args.gds} has no cell {args.top}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise ValueError(f"{args.gds} has {len(tops)} top cells; name one with --top")
            top = tops[0]
        counts = {name: count_shapes(layout, top, next(iter(numbers[name]))) for name in FORBIDDEN + REQUIRED}
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"GDS_LAYERS ERROR {error}")
        return 1

    failures = [f"{counts[name]} shapes on {name}" for name in FORBIDDEN if counts[name] > 0]
    failures += [f"no shape on {name}, so the file was not read as the block's layout" for name in REQUIRED
                 if counts[name] == 0]
    for failure in failures:
        print(f"FAIL {failure}")
    figures = " ".join(f"{name} {counts[name]}" for name in FORBIDDEN + REQUIRED)
    print(f"GDS_LAYERS {top.name} {figures} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
