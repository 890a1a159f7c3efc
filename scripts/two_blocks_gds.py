#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}


def cell_digest(layout, cell):
    sha = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            sha.update(f"{layout.get_info(index)}:{len(shapes)}:{';'.join(shapes)}".encode())
    # instances by their cell's name, since cell indexes differ between layouts
    for instance in sorted(f"{instance.cell.name} {instance.dcplx_trans} {instance.a} {instance.b} {instance.na} "
                           f"{instance.nb}" for instance in cell.each_inst()):
        sha.update(instance.encode())
    return sha.hexdigest()


def labels(layout, cell):
    found = []
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found.append(shape.text_string)
    return found


def main():
    parser = argparse.ArgumentParser(description="the blocks' GDS files read into one layout, as a chip reads them")
    parser.add_argument("--work", required=True, help="folder of blocks.json")
    args = parser.parse_args()

    with open(f"{args.work}/blocks.json") as handle:
        blocks = json.load(handle)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"two blocks: FAIL {text}")

    # Cells already in the chip's layout keep their first definition, so the
    # cells that the blocks share are read once. Each block's cells are
    # compared with that first definition on their own.
    chip = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for block in blocks:
        own = db.Layout()
        own.read(block["gds"])
        tops = [cell.name for cell in own.top_cells()]
        if tops != [block["cell"]]:
            fail(f"{block['gds']} has the top cells {tops}, not {block['cell']} alone")
        shared = [cell for cell in own.each_cell() if chip.has_cell(cell.name)]
        differing = [cell.name for cell in shared if cell_digest(own, cell) != cell_digest(chip, chip.cell(cell.name))]
        if differing:
            fail(f"{block['gds']}: {len(differing)} of the {len(shared)} cells whose names the layout already holds "
                 f"differ from them, such as {sorted(differing)[0]}")
        elif shared:
            print(f"two blocks: {block['gds']} shares {len(shared)} cells with the blocks read before it, all equal")
        if chip.dbu != own.dbu:
            fail(f"{block['gds']} has a database unit of {own.dbu} um, the chip {chip.dbu} um")
        chip.read(block["gds"], options)
        del own

    tops = sorted(cell.name for cell in chip.top_cells())
    print(f"two blocks: one layout of both GDS files holds {chip.cells()} cells, top cells {tops}")
    placed = []
    for block in blocks:
        name = block["cell"]
        if not chip.has_cell(name):
            fail(f"{name}: no cell of that name in the layout of both GDS files")
            continue
        cell = chip.cell(name)
        if name not in tops:
            fail(f"{name}: the cell is no top cell of the layout of both GDS files")
        box = cell.dbbox()
        size = f"{box.width():.2f} x {box.height():.2f}"
        expected = f"{block['width']:.2f} x {block['height']:.2f}"
        texts = labels(chip, cell)
        signals = sorted(text for text in texts if text not in SUPPLIES)
        if size != expected or box.left != 0 or box.bottom != 0:
            fail(f"{name}: the cell spans {box} um, not {expected} um from the origin")
        elif sorted(set(texts) & SUPPLIES) != sorted(SUPPLIES):
            fail(f"{name}: the cell has no VDD or VSS label")
        elif len(signals) != block["ports"]:
            fail(f"{name}: the cell has {len(signals)} signal labels, not {block['ports']}")
        elif signals != block["pin_names"]:
            missing = sorted(set(block["pin_names"]) - set(signals))
            fail(f"{name}: the cell's labels are not its pin order, {len(missing)} missing, such as {missing[:1]}")
        else:
            print(f"two blocks: PASS {name}: top cell of {block['gds']}, {size} um, {block['ports']} signal labels "
                  f"as its pin order, VDD and VSS")
            placed.append(cell)

    # both blocks side by side in a chip cell
    if len(placed) == 2:
        top = chip.create_cell("two_blocks")
        x = 0
        for cell in placed:
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, 0))))
            x += cell.dbbox().width() + 100.0
        children = sorted(chip.cell(index).name for index in top.each_child_cell())
        print(f"two blocks: chip cell two_blocks holds {children}, {top.dbbox().width():.2f} x "
              f"{top.dbbox().height():.2f} um")
        if children != sorted(block["cell"] for block in blocks):
            fail(f"the chip cell holds {children}")

    if len(blocks) != 2:
        fail(f"{len(blocks)} blocks read, not two")
    if failures:
        print(f"two blocks: FAIL {len(failures)} findings in the GDS files")
        sys.exit(1)
    print(f"two blocks: PASS {' and '.join(block['cell'] for block in blocks)} are distinct cells in one layout")


if __name__ == "__main__":
    main()
