#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# one statement of a netlist, with escaped names kept whole
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;", re.S)
OUTPUT = re.compile(r"(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)(\\\S+|\w+)\s*;")


def strip_ports(source, target, top, ports):
    text = source.read_text()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if start is None:
        sys.exit(f"equivalence: module {top} not found in {source}")
    end = text.find("endmodule", start.end())
    statements = STATEMENT.findall(text, start.start(), end)
    trailer = text[start.start() + len("".join(statements)) :]

    # port list
    header = statements[0]
    for port in ports:
        name = re.escape(port)
        header, count = re.subn(r"\s*,\s*%s(?=\s*[,)])" % name, "", header, count=1)
        if count == 0:
            header, count = re.subn(r"(?<=\()\s*%s\s*(?:,\s*)?(?=\S)" % name, "", header, count=1)
        if count != 1:
            sys.exit(f"equivalence: port {port} not in the port list of {top}")
    statements[0] = header

    # declarations become internal wires, so their drivers stay and load nothing
    found = set()
    for index, statement in enumerate(statements):
        declaration = OUTPUT.match(statement)
        if declaration and declaration.group(3) in ports:
            found.add(declaration.group(3))
            statements[index] = f"{declaration.group(1)}wire{declaration.group(2)}{declaration.group(3)};"
    missing = [port for port in ports if port not in found]
    if missing:
        sys.exit(f"equivalence: no output declaration of {', '.join(missing)} in {top}")

    target.write_text(text[: start.start()] + "".join(statements) + trailer)
    print(f"equivalence: {target}: {', '.join(ports)} made internal")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in args.constant) + "}",
        f"hints: {quoted(args.hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget_wall}",
        f"budget_rss_gb: {args.budget_memory}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    pathlib.Path(args.job).write_text("\n".join(lines) + "\n")


def constant(text):
    name, _, value = text.partition("=")
    if value not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"{text}: give NAME=0 or NAME=1")
    return name, value


def main():
    parser = argparse.ArgumentParser(description="inputs of the equivalence check")
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a netlist without the given outputs")
    netlist.add_argument("source", type=pathlib.Path)
    netlist.add_argument("target", type=pathlib.Path)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", nargs="+", required=True)

    job = commands.add_parser("job", help="write the job file")
    job.add_argument("job")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="+", type=constant, default=[])
    job.add_argument("--hints", nargs="+", default=[])
    job.add_argument("--threads", type=int, default=8)
    job.add_argument("--budget-wall", type=int, default=1800)
    job.add_argument("--budget-memory", type=int, default=16)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)

    args = parser.parse_args()
    if args.command == "netlist":
        strip_ports(args.source, args.target, args.top, args.remove_port)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
