#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import pathlib
import sys

# the views that a chip reads, by how the manifest names them
VIEWS = {"lef": ".lef", "liberty_slow": "_slow.lib", "liberty_fast": "_fast.lib", "netlist": ".v", "gds": ".gds",
         "pins": ".pins.csv"}


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def view_set(folder, failures):
    manifests = sorted(folder.glob("*.manifest.csv"))
    if len(manifests) != 1:
        failures.append(f"{folder} holds {len(manifests)} manifests, not one")
        return None
    with manifests[0].open() as handle:
        rows = list(csv.DictReader(handle))
    views = {}
    for kind, ending in VIEWS.items():
        names = [row["file"] for row in rows if row["file"].endswith(ending)]
        if len(names) != 1:
            failures.append(f"{manifests[0]} lists {len(names)} files ending {ending}, not one")
            continue
        row = next(row for row in rows if row["file"] == names[0])
        path = folder / names[0]
        if not path.is_file():
            failures.append(f"{path} is missing")
        elif digest(path) != row["sha256"]:
            failures.append(f"{path} is not the file of {manifests[0].name}: its SHA-256 differs")
        else:
            views[kind] = str(path)
    return {"manifest": str(manifests[0]), "views": views}


def pin_names(path, failures):
    with open(path) as handle:
        names = [row["pin"] for row in csv.DictReader(handle)]
    if not names:
        failures.append(f"{path} holds no pin")
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description="view sets of the blocks of one chip, by their manifests")
    parser.add_argument("--block", nargs=5, action="append", required=True,
                        metavar=("CELL", "PORTS", "WIDTH", "HEIGHT", "FOLDER"))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    blocks = []
    for cell, ports, width, height, folder in args.block:
        found = view_set(pathlib.Path(folder), failures)
        if found is None or len(found["views"]) != len(VIEWS):
            continue
        block = {"cell": cell, "ports": int(ports), "width": float(width), "height": float(height),
                 "folder": folder, "manifest": found["manifest"], **found["views"]}
        block["pin_names"] = pin_names(block["pins"], failures)
        blocks.append(block)
        print(f"two blocks: {cell} from {found['manifest']}, {len(VIEWS)} views as the manifest gives them")
    cells = [block["cell"] for block in blocks]
    if len(set(cells)) != len(cells):
        failures.append(f"two blocks are expected under one name: {cells}")

    if failures:
        for failure in failures:
            print(f"two blocks: FAIL {failure}")
        sys.exit(1)

    with (work / "blocks.json").open("w") as handle:
        json.dump(blocks, handle, indent=1)
    with (work / "blocks.tcl").open("w") as handle:
        for block in blocks:
            record = [block["cell"], block["ports"], block["width"], block["height"], block["lef"],
                      block["liberty_slow"], block["liberty_fast"], block["netlist"], " ".join(block["pin_names"])]
            handle.write("lappend blocks [list " + " ".join("{" + str(item) + "}" for item in record) + "]\n")
    with (work / "two_blocks.v").open("w") as handle:
        handle.write("module two_blocks ();\n")
        for block in blocks:
            handle.write(f"  {block['cell']} u_{block['cell']} ();\n")
        handle.write("endmodule\n")


if __name__ == "__main__":
    main()
