#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from gate_netlist import CheckError, cell_kinds, flatten, modelled_cells, parse_netlist

PORT_COMMANDS = ("set_driving_cell", "set_drive", "set_load", "set_input_transition")
MIN_ANNOTATED_PCT = 95.0


def build(args, build_dir, netlist):
    flat = build_dir / "netlist.flat.sv"
    flatten(netlist, cell_kinds(args.liberty), modelled_cells(args.models), flat)
    objects = build_dir / "obj"
    model = f"V{args.bench_top}"
    command = shlex.split(args.verilator) + [
        "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
        "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
        "--top-module", args.bench_top, "--timescale", args.timescale, "--Mdir", str(objects), "-o", args.bench_top,
        "-CFLAGS", f'-DMODEL_HEADER=\\"{model}.h\\" -DMODEL_CLASS={model}',
        *args.models, str(flat), *args.bench, args.harness]
    with open(build_dir / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"the simulator build failed; see {build_dir / 'build.log'}")
    return objects / args.bench_top


def simulate(program, test, log_path, window=None, prefix=None, minutes=120, plusargs=()):
    command = [str(program), f"+test={test}", *plusargs, "+verilator+rand+reset+2", "+verilator+seed+1"]
    if window:
        command += [f"+saif_from_ns={window[0]}", f"+saif_to_ns={window[1]}", f"+saif_prefix={prefix}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the run {test} took over {minutes} minutes")
    Path(log_path).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"the run {test} exited with {run.returncode}; see {log_path}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", run.stdout, re.M)}
    # the simulator's own closing lines start with '- '
    lines = [line for line in run.stdout.strip().splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in run.stdout
    return figures, passed


SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def read_saif(path, scope):
    activity = {}
    stack = []
    header = {}
    in_nets = False
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if re.match(r"\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|VENDOR|VERSION)\b", text):
                continue
            if match := re.match(r"\((TIMESCALE|DURATION) (.+)\)$", text):
                header[match.group(1)] = match.group(2).strip()
            elif text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):].strip())
            elif text == "(NET":
                in_nets = True
            elif text == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif in_nets and (match := SAIF_NET.match(line)):
                if tuple(stack) == scope:
                    activity[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            else:
                raise CheckError(f"{path} line {number} not understood: {text[:80]}")
    if "TIMESCALE" not in header:
        raise CheckError(f"{path} has no TIMESCALE")
    if not activity:
        raise CheckError(f"{path} has no net in {'/'.join(scope)}")
    return header, activity


def saif_name(name):
    # the timer reads brackets in a flat name as a bus index unless they are escaped
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_window(before_path, window_path, window, scope, netlist, path):
    """Writes each cell pin's activity in the window, from the activity of its net before and in the window."""
    header_before, before = read_saif(before_path, scope)
    header_window, inside = read_saif(window_path, scope)
    match = re.match(r"(\d+)\s*(\w+)$", header_window["TIMESCALE"])
    if not match or header_before["TIMESCALE"] != header_window["TIMESCALE"]:
        raise CheckError(f"activity files with time scales {header_before['TIMESCALE']} and {header_window['TIMESCALE']}")
    ns_per_unit = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
    duration = round((window[1] - window[0]) / ns_per_unit)
    if set(before) != set(inside):
        raise CheckError("the two activity files hold different nets")
    nets = {"1'b0": (duration, 0, 0), "1'b1": (0, duration, 0)}
    for net, (high, toggles) in inside.items():
        # the window's file counts a transition for a bit that was 1 when it opened
        toggles -= before[net][1] % 2
        if high > duration or toggles < 0:
            raise CheckError(f"activity of {net} does not fit the window")
        nets[net] = (duration - high, high, toggles)
    _, ports, instances, _ = netlist
    written = 0
    missing = []
    with open(path, "w") as saif:
        saif.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                   f"(TIMESCALE {header_window['TIMESCALE']})\n(DURATION {duration})\n")
        saif.write(f"(INSTANCE {scope[-2]}\n (INSTANCE {scope[-1]}\n  (NET\n")
        for port in ports:
            if port in nets:
                low, high, toggles = nets[port]
                saif.write(f"   ({saif_name(port)} (T0 {low}) (T1 {high}) (TC {toggles}))\n")
        saif.write("  )\n")
        for _, instance, pins in instances:
            rows = []
            for pin, bits in pins.items():
                # a bus pin's connection lists its bits from the highest index down
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for name, bit in zip(names, bits):
                    if bit not in nets:
                        missing.append(bit)
                        continue
                    low, high, toggles = nets[bit]
                    rows.append(f"    ({saif_name(name)} (T0 {low}) (T1 {high}) (TC {toggles}))\n")
            if rows:
                saif.write(f"  (INSTANCE {saif_name(instance)}\n   (NET\n{''.join(rows)}   )\n  )\n")
                written += len(rows)
        saif.write(" )\n)\n)\n")
    if written == 0:
        raise CheckError(f"no cell pin of {'/'.join(scope)} has activity")
    return written, sorted(set(missing))


def port_constraints(sdc_path, out_path):
    lines = []
    for line in Path(sdc_path).read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if words and words[0] in PORT_COMMANDS:
            if "$" in line:
                raise CheckError(f"{sdc_path}: '{line.strip()}' uses a variable")
            lines.append(line.strip())
    if not lines:
        raise CheckError(f"{sdc_path} gives no port driver or load")
    Path(out_path).write_text("\n".join(lines) + "\n")


def read_power(log):
    runs = {}
    for block in re.split(r"^RUN ", log, flags=re.M)[1:]:
        name = block.split()[0]
        groups = {}
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block, re.M)
            if not match:
                raise CheckError(f"the power report of {name} has no {group} row")
            groups[group] = float(match.group(4))
        origins = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)$", block, re.M)}
        if not origins:
            raise CheckError(f"the activity annotation of {name} is not reported")
        groups["annotated_pct"] = 100.0 * origins.get("saif", 0) / sum(origins.values())
        runs[name] = groups
    return runs


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power over the workload's, from simulated activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bench", required=True, nargs="+")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="typical Liberty of the cells and macros")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rcx-rules", required=True, help="extraction rules, used where the layout is routed")
    parser.add_argument("--power-script", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timescale", default="1ns/1ps")
    parser.add_argument("--idle", default="idle:idle_from_ns:idle_to_ns")
    parser.add_argument("--workload", default="workload:power_from_ns:power_to_ns")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run, such as a clock period")
    args = parser.parse_args()

    build_dir = Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        netlist = parse_netlist(args.netlist)
        program = build(args, build_dir, netlist)
        saifs = []
        windows = {}
        for role, spec in (("idle", args.idle), ("workload", args.workload)):
            test, from_name, to_name = spec.split(":")
            if spec not in windows:
                figures, passed = simulate(program, test, build_dir / f"{test}.log", plusargs=args.plusargs)
                if from_name not in figures or to_name not in figures:
                    raise CheckError(f"the run {test} printed no FIGURE {from_name} and {to_name}")
                window = (figures[from_name], figures[to_name])
                if window[1] <= window[0]:
                    raise CheckError(f"the run {test} gives an empty window {window[0]} to {window[1]} ns")
                prefix = build_dir / test
                traced, passed_traced = simulate(program, test, build_dir / f"{test}.traced.log", window, prefix,
                                                 plusargs=args.plusargs)
                if (traced.get(from_name), traced.get(to_name)) != window:
                    raise CheckError(f"the traced run {test} moved its window to {traced.get(from_name)}..{traced.get(to_name)} ns")
                if not (passed and passed_traced):
                    failures.append(f"the run {test} fails on the netlist; see {build_dir / f'{test}.log'}")
                pins, missing = write_window(Path(f"{prefix}.before.saif"), Path(f"{prefix}.window.saif"), window,
                                             ("TOP", args.bench_top, args.scope), netlist, build_dir / f"{test}.saif")
                windows[spec] = window
                print(f"run {test}: window {window[0]:g} to {window[1]:g} ns, {pins} cell pins"
                      + (f", {len(missing)} nets not traced ({', '.join(missing[:3])})" if missing else ""))
            saifs += [role, str(build_dir / f"{test}.saif")]

        port_constraints(args.sdc, build_dir / "ports.sdc")
        environment = dict(os.environ, POWER_LIBERTY=" ".join(args.liberty), POWER_DEF=args.def_file,
                           POWER_RCX_RULES=args.rcx_rules,
                           POWER_PORTS_SDC=str(build_dir / "ports.sdc"), POWER_RUNS=" ".join(saifs),
                           POWER_SCOPE=f"{args.bench_top}/{args.scope}")
        with open(build_dir / "power.log", "w") as log:
            result = subprocess.run(shlex.split(args.openroad) + [args.power_script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        log = (build_dir / "power.log").read_text()
        if result.returncode != 0 or "RUN workload" not in log:
            raise CheckError(f"the power analysis failed; see {build_dir / 'power.log'}")
        parasitics = re.search(r"^PARASITICS (.*)$", log, re.M)
        if not parasitics:
            raise CheckError(f"the power analysis names no parasitics; see {build_dir / 'power.log'}")
        runs = read_power(log)
        power = {}
        for role in ("idle", "workload"):
            groups = runs[role]
            pct = groups["annotated_pct"]
            if pct < MIN_ANNOTATED_PCT:
                raise CheckError(f"only {pct:.1f}% of the pins have activity in the run {role}")
            power[role] = groups["Total"] - groups["Macro"] - groups["Pad"]
            print(f"{role}: standard cells {power[role] * 1e3:.4f} mW (sequential {groups['Sequential'] * 1e3:.4f}, "
                  f"combinational {groups['Combinational'] * 1e3:.4f}, clock {groups['Clock'] * 1e3:.4f}), "
                  f"macros {groups['Macro'] * 1e3:.4f} mW, {pct:.1f}% of pins annotated")
        if power["workload"] <= 0:
            raise CheckError("the workload's standard-cell power is not above zero")
        print(f"parasitics {parasitics.group(1)}")
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"IDLE_RATIO ERROR {error}")
        return 1

    ratio = power["idle"] / power["workload"]
    if ratio > args.limit:
        failures.append(f"idle power is {ratio:.3f} of the workload's")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"IDLE_RATIO {ratio:.3f} limit {args.limit:g} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
