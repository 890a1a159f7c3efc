#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="size and SHA-256 of every file of a hand-off folder")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="every file that the folder must hold")
    parser.add_argument("--out", required=True, help="manifest, written into the folder")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    out = pathlib.Path(args.out)
    if not folder.is_dir():
        sys.exit(f"manifest: FAIL {folder} is no folder")
    if out.parent.resolve() != folder.resolve():
        sys.exit(f"manifest: FAIL {out} is not in {folder}")
    if out.exists():
        out.unlink()

    failures = []
    expected = set(args.expect)
    found = {path.name: path for path in folder.iterdir()}
    for name in sorted(expected - set(found)):
        failures.append(f"{name} is missing")
    for name, path in sorted(found.items()):
        if not path.is_file():
            failures.append(f"{name} is not a file")
        elif name not in expected:
            failures.append(f"{name} is no view of the hand-off")
        elif path.stat().st_size == 0:
            failures.append(f"{name} is empty")
    if failures:
        for failure in failures:
            print(f"manifest: FAIL {folder}/{failure}")
        sys.exit(1)

    rows = [(name, found[name].stat().st_size, digest(found[name])) for name in sorted(expected)]
    with out.open("w") as handle:
        handle.write("file,bytes,sha256\n")
        for name, size, sha in rows:
            handle.write(f"{name},{size},{sha}\n")
    print(f"manifest: {len(rows)} files of {folder}, {sum(row[1] for row in rows)} bytes, in {out}")


if __name__ == "__main__":
    main()
