#!/usr/bin/env python3
import argparse
import json
import re
import sys

NS = 1e9


def fail(text):
    sys.exit(f"worst paths: FAIL {text}")


def latency(points):
    if not points:
        return None
    return (points[-1]["arrival"] - points[0]["arrival"]) * NS


# Delay of each arc of the data path. The path starts at the launch
# register's or SRAM's output pin, so its first arc, clock to output, runs from
# the end of the launch clock path. After that a driver pin (one with a load
# capacitance) ends a cell arc and any other pin ends a wire.
def split_path(points, clock_points, start_is_port):
    launch = {"cell": "", "delay": None}
    if not start_is_port:
        if not clock_points:
            fail(f"path from {points[0]['pin']} has no launch clock path")
        launch = {"cell": points[0].get("cell", ""), "delay": (points[0]["arrival"] - clock_points[-1]["arrival"]) * NS}
    logic = 0.0
    wire = 0.0
    for previous, point in zip(points, points[1:]):
        delay = (point["arrival"] - previous["arrival"]) * NS
        if "capacitance" in point:
            logic += delay
        else:
            wire += delay
    return launch, logic, wire


def read_report(spec):
    try:
        mode, corner, check, path = spec.split(":", 3)
    except ValueError:
        fail(f"report {spec} is not MODE:CORNER:CHECK:FILE")
    if check not in ("max", "min"):
        fail(f"check {check} is not max or min")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    # the timer's own messages may come ahead of the report; they are shown, and any other text fails
    start = text.find("{")
    for line in text[:max(start, 0)].splitlines():
        if line.strip() and not re.match(r"^\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            fail(f"{path}: unreadable line ahead of the report: {line}")
        if line.strip():
            print(f"worst paths: {path}: {line}", file=sys.stderr)
    try:
        report = json.loads(text[start:] if start >= 0 else text)
    except json.JSONDecodeError as error:
        fail(f"{path} is no timing report: {error}")
    checks = report.get("checks")
    if not checks:
        fail(f"{path} holds no path")
    rows = []
    for item in checks:
        for key in ("startpoint", "endpoint", "slack", "source_path", "path_type"):
            if key not in item:
                fail(f"{path}: a path without {key}")
        if item["path_type"] != check:
            fail(f"{path}: a {item['path_type']} path in a report of {check} paths")
        start_is_port = "/" not in item["startpoint"]
        launch, logic, wire = split_path(item["source_path"], item.get("source_clock_path", []), start_is_port)
        launch_latency = latency(item.get("source_clock_path", []))
        capture_latency = latency(item.get("target_clock_path", []))
        sram = launch["cell"].startswith("RM_IHPSG13")
        rows.append({
            "mode": mode,
            "corner": corner,
            "check": "setup" if check == "max" else "hold",
            "slack": item["slack"] * NS,
            "start": item["startpoint"],
            "end": item["endpoint"],
            "group": item.get("path_group", ""),
            "input": item["source_path"][0]["arrival"] * NS if start_is_port else None,
            "launch_latency": launch_latency,
            "sram": launch["delay"] if sram else None,
            "clock_to_output": None if sram or start_is_port else launch["delay"],
            "logic": logic,
            "wire": wire,
            "capture_latency": capture_latency,
            "margin": item.get("margin", 0.0) * NS,
            "crpr": item.get("crpr", 0.0) * NS,
        })
    return rows


def cell(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths by mode and corner, as a table")
    parser.add_argument("--report", nargs="+", required=True, help="MODE:CORNER:max|min:FILE")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    tables = [sorted(read_report(spec), key=lambda row: row["slack"])[:args.count] for spec in args.report]

    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    columns = ["mode", "corner", "check", "slack", "start", "end", "input delay", "launch clock", "SRAM clock to output",
               "register clock to output", "logic", "wire", "capture clock", "setup or hold time", "pessimism removed"]
    print("   * - " + "\n     - ".join(columns))
    for rows in tables:
        for row in rows:
            values = [row["mode"], row["corner"], row["check"], f"{row['slack']:.3f}", f"``{row['start']}``",
                      f"``{row['end']}``", cell(row["input"]), cell(row["launch_latency"]), cell(row["sram"]),
                      cell(row["clock_to_output"]), f"{row['logic']:.3f}", f"{row['wire']:.3f}",
                      cell(row["capture_latency"]), f"{row['margin']:.3f}", f"{row['crpr']:.3f}"]
            print("   * - " + "\n     - ".join(values))


if __name__ == "__main__":
    main()
