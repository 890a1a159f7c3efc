#!/usr/bin/env python3
import argparse
import json
import re
import sys

NS = 1e9


def fail(text):
    sys.exit(f"model check: FAIL {text}")


def arrivals(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("{")
    for line in text[:max(start, 0)].splitlines():
        if line.strip() and not re.match(r"^\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            fail(f"{path}: unreadable line ahead of the report: {line}")
    try:
        report = json.loads(text[start:] if start >= 0 else text)
    except json.JSONDecodeError as error:
        fail(f"{path} is no timing report: {error}")
    found = {}
    for item in report.get("checks", []):
        points = item.get("source_path")
        if not points or "endpoint" not in item:
            fail(f"{path}: a path without its points or endpoint")
        found[item["endpoint"]] = points[-1]["arrival"] * NS
    if not found:
        fail(f"{path} holds no path")
    return found


def main():
    parser = argparse.ArgumentParser(description="output arrivals of the timing model against the block's own")
    parser.add_argument("--flat", required=True, help="JSON report of the block's netlist")
    parser.add_argument("--model", required=True, help="JSON report of the timing model")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    args = parser.parse_args()

    flat = arrivals(args.flat)
    model = arrivals(args.model)
    missing = sorted(set(flat) ^ set(model))
    if missing:
        fail(f"{args.label}: {len(missing)} outputs are timed in one view only, such as {missing[0]}")
    differences = sorted((model[port] - flat[port], port) for port in flat)
    worst = max(differences, key=lambda item: abs(item[0]))
    verdict = "PASS" if abs(worst[0]) <= args.tolerance else "FAIL"
    print(f"model check: {verdict} {args.label}: {len(flat)} outputs, model minus netlist {differences[0][0]:+.4f} to "
          f"{differences[-1][0]:+.4f} ns, worst {worst[1]} (tolerance {args.tolerance} ns)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
