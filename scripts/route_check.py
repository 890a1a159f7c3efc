#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

SLACK_ROWS = [
    ("func", "slow", "setup"),
    ("func", "slow", "hold"),
    ("func", "fast", "hold"),
    ("shift", "slow", "setup"),
    ("shift", "slow", "hold"),
    ("shift", "fast", "hold"),
]
CHECKS = {"route_drc", "route_nets", "route_slack"}
DRC_FIELDS = re.compile(r"^\s*(srcs|bbox|congestion information|comment|type)\b")
LOG_COUNT = re.compile(r"Number of violations = (\d+)")


class Judge:
    def __init__(self, design, pending):
        self.design = design
        self.pending = pending
        self.lines = []
        self.failures = 0
        self.excused = 0
        self.used = set()

    def pending_reason(self, check, item):
        for row in self.pending:
            name, row_check, row_item, reason = row
            if row_check != check or not fnmatch.fnmatchcase(self.design, name):
                continue
            if row_item is None or fnmatch.fnmatchcase(item, row_item):
                self.used.add(row)
                return reason
        return None

    # a row of this check under which nothing fails must be removed, as sign-off holds its own rows
    def stale_rows(self):
        for row in self.pending:
            name, check, item, reason = row
            if check in CHECKS and fnmatch.fnmatchcase(self.design, name) and row not in self.used:
                key = ":".join(part for part in (name, check, item) if part is not None)
                self.lines.append(f"FAIL pending: the row {key} covers no failure here, remove it")
                self.failures += 1

    def result(self, check, item, passed, text):
        if passed:
            self.lines.append(f"PASS {check} {item}: {text}")
            return
        reason = self.pending_reason(check, item)
        if reason is None:
            self.lines.append(f"FAIL {check} {item}: {text}")
            self.failures += 1
        else:
            self.lines.append(f"OPEN {check} {item}: {text} (pending: {reason})")
            self.excused += 1


def read_pending(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        parts = key.split(":", 2)
        # a key without a colon belongs to one of the project's other scripts
        if len(parts) == 1 and reason.strip():
            continue
        if len(parts) < 2 or not reason.strip():
            sys.exit(f"route check: FAIL {path} line {number} is not NAME:CHECK[:ITEM] and a reason")
        rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None, reason.strip()))
    return rows


def judge_drc_report(judge, path):
    if not path.is_file():
        judge.result("route_drc", "report", False, f"{path} is missing")
        return
    violations = 0
    unread = []
    for line in path.read_text(errors="replace").splitlines():
        if not line.strip():
            continue
        if line.startswith("violation type:"):
            violations += 1
        elif violations == 0 or not DRC_FIELDS.match(line):
            unread.append(line.strip())
    if unread:
        judge.result("route_drc", "report", False, f"{len(unread)} unread lines in {path}, the first: {unread[0]}")
    else:
        judge.result("route_drc", "report", violations == 0, f"violations in {path}: {violations}")


def judge_route_log(judge, path):
    if not path.is_file():
        judge.result("route_drc", "log", False, f"{path} is missing")
        return
    text = path.read_text(errors="replace")
    counts = [int(count) for count in LOG_COUNT.findall(text)]
    errors = [line for line in text.splitlines() if line.startswith("[ERROR")]
    if errors:
        judge.result("route_drc", "log", False, f"{len(errors)} errors in {path}, the first: {errors[0]}")
    elif not counts:
        judge.result("route_drc", "log", False, f"no count of violations in {path}")
    else:
        judge.result("route_drc", "log", counts[-1] == 0,
                     f"violations at the last of the router's {len(counts)} counts in {path}: {counts[-1]}")


def judge_nets(judge, work):
    nets = work / "nets.txt"
    if not nets.is_file():
        judge.result("route_nets", "unrouted", False, f"{nets} is missing")
    else:
        text = nets.read_text()
        routed = re.search(r"^routed signal nets: (\d+)$", text, re.M)
        unrouted = re.search(r"^unrouted signal nets: (\d+)$", text, re.M)
        names = re.findall(r"^unrouted: (\S+)$", text, re.M)
        if not routed or not unrouted or int(unrouted.group(1)) != len(names):
            judge.result("route_nets", "unrouted", False, f"{nets} is incomplete")
        else:
            shown = ", ".join(names[:5]) + (" and more" if len(names) > 5 else "")
            judge.result("route_nets", "unrouted", not names,
                         f"{routed.group(1)} signal nets routed, {len(names)} without wires" +
                         (f" ({shown})" if names else ""))

    annotation = work / "annotation.txt"
    if not annotation.is_file():
        judge.result("route_nets", "partly routed", False, f"{annotation} is missing")
        return
    open_outputs_file = work / "open_outputs.txt"
    if not open_outputs_file.is_file():
        judge.result("route_nets", "partly routed", False, f"{open_outputs_file} is missing")
        return
    open_outputs = {line.strip().replace("\\", "") for line in open_outputs_file.read_text().splitlines() if line.strip()}
    text = annotation.read_text()
    counts = {}
    listed = {}
    for kind in ("unannotated", "partially unannotated"):
        found = re.search(rf"^Found (\d+) {kind} drivers\.?\n((?:[ \t]+\S.*\n?)*)", text, re.M)
        if found:
            counts[kind] = int(found.group(1))
            listed[kind] = [line.split()[0].replace("\\", "") for line in found.group(2).splitlines() if line.strip()]
    if len(counts) != 2 or any(len(listed[kind]) != counts[kind] for kind in counts):
        judge.result("route_nets", "partly routed", False, f"driver counts and lists of {annotation} don't agree")
        return
    # a driver without a load has nothing to annotate
    unannotated = [pin for pin in listed["unannotated"] if pin not in open_outputs]
    partial = listed["partially unannotated"]
    judge.result("route_nets", "partly routed", not unannotated and not partial,
                 f"{len(unannotated)} drivers without parasitics and {len(partial)} with loads outside their "
                 f"extracted wires ({counts['unannotated'] - len(unannotated)} drivers without a load left out), see {annotation}")


def judge_slack(judge, work):
    path = work / "slack.txt"
    found = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            parts = line.split()
            if len(parts) == 4:
                try:
                    found[tuple(parts[:3])] = float(parts[3])
                except ValueError:
                    pass
    table = []
    for mode, corner, check in SLACK_ROWS:
        item = f"{check}/{mode}/{corner}"
        slack = found.get((mode, corner, check))
        if slack is None:
            judge.result("route_slack", item, False, f"no worst slack in {path}")
            table.append((mode, corner, check, "missing"))
        else:
            judge.result("route_slack", item, slack >= 0.0, f"worst slack {slack:+.3f} ns")
            table.append((mode, corner, check, f"{slack:+.3f}"))
    return table


def main():
    parser = argparse.ArgumentParser(description="router violations, unrouted nets and routed slack of a layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--drc-report", required=True, type=pathlib.Path)
    parser.add_argument("--route-log", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--session-status", required=True, type=int)
    parser.add_argument("--session-log", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    judge = Judge(args.design, read_pending(args.pending))
    # a session that stopped is never excused by a pending row
    if args.session_status:
        judge.lines.append(f"FAIL session: the layout session stopped with status {args.session_status}, "
                           f"see {args.session_log}, which ends")
        if args.session_log.is_file():
            tail = args.session_log.read_text(errors="replace").splitlines()[-5:]
            judge.lines += [f"  {line}" for line in tail]
        judge.failures += 1
    judge_drc_report(judge, args.drc_report)
    judge_route_log(judge, args.route_log)
    judge_nets(judge, args.work)
    table = judge_slack(judge, args.work)
    judge.stale_rows()

    if judge.failures:
        verdict = f"route check: FAIL {judge.failures} failed"
    elif judge.excused:
        verdict = f"route check: OPEN {judge.excused} failed, all listed in {args.pending}"
    else:
        verdict = "route check: all passed"
    width = max(len(mode) for mode, _, _, _ in table)
    slack_lines = [f"worst slack of {args.design} (ns)", f"{'mode':{width}}  corner  check  slack"]
    slack_lines += [f"{mode:{width}}  {corner:6}  {check:5}  {slack}" for mode, corner, check, slack in table]
    text = "\n".join(slack_lines + [""] + judge.lines + [verdict]) + "\n"
    args.report.write_text(text)
    print(text, end="")
    sys.exit(1 if judge.failures else 0)


if __name__ == "__main__":
    main()
