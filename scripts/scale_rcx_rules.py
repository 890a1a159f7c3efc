#!/usr/bin/env python3
import argparse
import re
import sys

# Capacitance tables of the extraction rules, scaled to a process corner. In a
# coupling table each row holds the distance, the coupling and the fringe
# capacitance and the resistance; only the two capacitances are scaled. The
# resistance tables (RESOVER) are copied as they are, and so is each row's
# resistance, since sign-off keeps the nominal resistance at every corner.
SECTION = re.compile(r"^Metal \d+ (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
TABLE = re.compile(r"^DIST count (\d+) width \S+\s*$")
NUMBER = re.compile(r"^[0-9.eE+-]+$")


def fail(text):
    sys.exit(f"scale rules: FAIL {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--factor", type=float, required=True, help="capacitance factor")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.factor <= 0:
        fail(f"factor {args.factor} is not positive")

    scaled = 0
    kind = None
    table = None
    rows = 0
    lines = []
    try:
        handle = open(args.rules)
    except OSError as error:
        fail(f"cannot read {args.rules}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{args.rules}:{number}"
            match = SECTION.match(line)
            if table is not None:
                if line.startswith("END DIST"):
                    if rows != table:
                        fail(f"{where} table holds {rows} rows, its header {table}")
                    table = None
                    lines.append(line)
                    continue
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    values = []
                if len(values) != 4 or not all(NUMBER.match(field) for field in fields):
                    fail(f"{where} unreadable row: {line.strip()}")
                rows += 1
                if kind != "RESOVER":
                    line = f"{fields[0]} {values[1] * args.factor:.6g} {values[2] * args.factor:.6g} {fields[3]}\n"
                    scaled += 1
            elif match:
                kind = match.group(1)
            elif fields and fields[0] == "DIST":
                header = TABLE.match(line)
                if not header or kind is None:
                    fail(f"{where} unreadable table header: {line.strip()}")
                table = int(header.group(1))
                rows = 0
            elif fields and NUMBER.match(fields[0]):
                fail(f"{where} row outside a table: {line.strip()}")
            lines.append(line)
    if table is not None:
        fail(f"{args.rules} ends inside a table")
    if scaled == 0:
        fail(f"no capacitance row found in {args.rules}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"scale rules: {scaled} capacitance rows of {args.rules} scaled by {args.factor}")


if __name__ == "__main__":
    main()
