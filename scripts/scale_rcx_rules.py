#!/usr/bin/env python3
import argparse
import re
import sys

# Capacitance tables of the extraction rules, scaled to a process corner. In a
# coupling table each row holds the distance, the coupling and the fringe
# capacitance and the resistance; only the two capacitances are scaled. The
# resistance tables (RESOVER) are copied as they are.
SECTION = re.compile(r"^Metal \d+ (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scaled = 0
    kind = None
    lines = []
    with open(args.rules) as handle:
        for line in handle:
            match = SECTION.match(line)
            if match:
                kind = match.group(1)
            elif line.startswith("END"):
                kind = None
            fields = line.split()
            if kind and kind != "RESOVER" and len(fields) == 4 and re.match(r"^[0-9.e+-]+$", fields[0]):
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    sys.exit(f"scale rules: FAIL unreadable row: {line.strip()}")
                line = f"{fields[0]} {values[1] * args.factor:.6g} {values[2] * args.factor:.6g} {fields[3]}\n"
                scaled += 1
            lines.append(line)
    if scaled == 0:
        sys.exit(f"scale rules: FAIL no capacitance row found in {args.rules}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"scale rules: {scaled} capacitance rows of {args.rules} scaled by {args.factor}")


if __name__ == "__main__":
    main()
