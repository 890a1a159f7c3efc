#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="rewrite a stamp only when the hash of its inputs changes")
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for value in args.values:
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
