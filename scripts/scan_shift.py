#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from gate_netlist import CheckError, cell_kinds, flatten, modelled_cells, parse_netlist

CLOCK_PORTS = ("core_clk", "link_clk", "reg_clk")
RESET_PORTS = ("rst_core_n", "rst_link_n", "rst_reg_n")
SHIFT_PERIOD_NS = 40
EXTRA_BITS = 128


def trace_chains(netlist, kinds, modelled):
    top, ports, instances, assigns = netlist
    unknown = sorted({cell for cell, _, _ in instances if cell not in kinds and cell not in modelled})
    if unknown:
        raise CheckError(f"no Liberty cell or model for {', '.join(unknown[:5])}")
    alias = {}
    for left, right in assigns:
        alias[left] = right
    loads = defaultdict(list)
    flops = set()
    cells = {}
    for cell, instance, pins in instances:
        cells[instance] = cell
        info = kinds.get(cell, {"kind": "macro", "inputs": set(), "outputs": set()})
        if info["kind"] == "flop":
            flops.add(instance)
        for pin, bits in pins.items():
            if pin in info["inputs"] and len(bits) == 1:
                loads[alias.get(bits[0], bits[0])].append((instance, pin))
    for left, right in assigns:
        if left in ports:
            loads[right].append(("port", left))
    outputs_of = {instance: pins for _, instance, pins in instances}
    driver_of = {}
    for cell, instance, pins in instances:
        info = kinds.get(cell, {"outputs": set()})
        for pin in info["outputs"]:
            for bit in pins.get(pin) or []:
                driver_of[bit] = instance
    for left, right in assigns:
        driver_of.setdefault(left, ("alias", right))

    # the port behind a net, through buffers, inverters and aliases, with the inversion on the way
    def source_port(net, inverted=0, depth=0):
        if ports.get(net) == "input":
            return net, inverted
        driver = driver_of.get(net)
        if depth > 64 or driver is None:
            return None, inverted
        if isinstance(driver, tuple):
            return source_port(driver[1], inverted, depth + 1)
        info = kinds.get(cells[driver], {"kind": "macro"})
        if info["kind"] not in ("buffer", "inverter"):
            return None, inverted
        pin = next(iter(info["inputs"]))
        bits = outputs_of[driver].get(pin) or []
        if len(bits) != 1:
            return None, inverted
        return source_port(alias.get(bits[0], bits[0]), inverted ^ (info["kind"] == "inverter"), depth + 1)

    def output_net(instance, pin):
        bits = outputs_of[instance].get(pin) or []
        if len(bits) != 1:
            raise CheckError(f"{instance} has no net on {pin}")
        return bits[0]

    def next_elements(net):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inverted, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if ports.get(net) == "output":
                found.append(("port", net, inverted))
            for instance, pin in loads.get(net, []):
                if instance == "port":
                    found.append(("port", pin, inverted))
                    continue
                info = kinds.get(cells[instance], {"kind": "macro"})
                if info["kind"] == "flop" and pin == info.get("scan_in"):
                    found.append((instance, pin, inverted))
                elif info["kind"] == "latch" and pin == info.get("data_in"):
                    found.append((instance, pin, inverted))
                elif info["kind"] in ("buffer", "inverter") and depth < 64:
                    output = next(iter(info["outputs"]))
                    stack.append((output_net(instance, output), inverted ^ (info["kind"] == "inverter"), depth + 1))
                elif info["kind"] == "and2" and depth < 64:
                    # the gate at a scan output passes the chain while test_mode is 1
                    other = next(p for p in info["inputs"] if p != pin)
                    bits = outputs_of[instance].get(other) or []
                    if len(bits) == 1 and source_port(alias.get(bits[0], bits[0])) == ("test_mode", 0):
                        output = next(iter(info["outputs"]))
                        stack.append((output_net(instance, output), inverted, depth + 1))
        return found

    scan_ins = sorted((bit for bit, direction in ports.items() if direction == "input" and bit.startswith("scan_in[")),
                      key=lambda bit: int(bit[8:-1]))
    if not scan_ins:
        raise CheckError("the netlist has no scan_in port")
    chains = []
    on_chain = {}
    for chain, port in enumerate(scan_ins):
        net = port
        flop_count = 0
        latches = []
        inverted = 0
        members = []
        while True:
            candidates = next_elements(net)
            ports_reached = [item for item in candidates if item[0] == "port"]
            elements = [item for item in candidates if item[0] != "port"]
            if ports_reached and not elements:
                if ports_reached[0][1] != f"scan_out[{chain}]" or len(ports_reached) > 1:
                    raise CheckError(f"chain {chain} ends at {', '.join(p[1] for p in ports_reached)}, not scan_out[{chain}]")
                inverted ^= ports_reached[0][2]
                break
            if len(elements) != 1:
                where = members[-1] if members else port
                raise CheckError(f"chain {chain} after {where} continues into {len(elements)} scan inputs"
                                 + (f" ({', '.join(e[0] for e in elements[:4])})" if elements else ""))
            instance, pin, flipped = elements[0]
            if instance in on_chain:
                raise CheckError(f"chain {chain} reaches {instance} a second time (first on chain {on_chain[instance]})")
            on_chain[instance] = chain
            inverted ^= flipped
            members.append(instance)
            info = kinds[cells[instance]]
            if info["kind"] == "flop":
                flop_count += 1
                net = output_net(instance, info["scan_out"])
            else:
                latches.append(instance)
                net = output_net(instance, info["data_out"])
        chains.append({"index": chain, "flops": flop_count, "latches": latches, "inverted": inverted, "members": members})
    missing = sorted(flops - set(on_chain))
    return top, ports, chains, missing


def write_bench(path, top, ports, chains, patterns, length):
    vectors = defaultdict(list)
    for bit, direction in ports.items():
        match = re.match(r"(.*)\[(\d+)\]$", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        vectors[base].append((index, direction))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic shift_clock = 0;"]
    connections = []
    for base, bits in sorted(vectors.items()):
        direction = bits[0][1]
        width = max(index for index, _ in bits) + 1 if bits[0][0] is not None else 0
        declaration = f"[{width - 1}:0] " if width else ""
        lines.append(f"  logic {declaration}{base};")
        connections.append(f"    .{base}({base})")
        if direction != "input":
            continue
        if base in CLOCK_PORTS:
            lines.append(f"  assign {base} = shift_clock;")
        elif base in RESET_PORTS or base in ("test_mode", "scan_en"):
            lines.append(f"  assign {base} = 1'b1;")
        elif base != "scan_in":
            lines.append(f"  assign {base} = '0;")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain["index"]]))
        lines.append(f"  localparam bit [{length - 1}:0] PATTERN_{chain['index']} = {length}'b{bits};")
    lines.append("")
    lines.append(f"  always #{SHIFT_PERIOD_NS // 2} shift_clock = ~shift_clock;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    scan_in = '0;")
    lines.append(f"    for (int cycle = 0; cycle < {length}; cycle++) begin")
    lines.append("      #5;")
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = PATTERN_{chain['index']}[cycle];")
    lines.append("      #10;")
    lines.append('      $display("SHIFT %0d %h", cycle, scan_out);')
    lines.append(f"      #{SHIFT_PERIOD_NS - 15};")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def judge(log, chains, patterns, length):
    observed = {}
    done = False
    for line in log.splitlines():
        if line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT "):
            _, cycle, value = line.split()
            observed[int(cycle)] = int(value, 16)
    if not done or len(observed) != length:
        raise CheckError(f"the simulation printed {len(observed)} of {length} cycles")
    results = []
    for chain in chains:
        index = chain["index"]
        stream = [(observed[cycle] >> index) & 1 for cycle in range(length)]
        pattern = [bit ^ chain["inverted"] for bit in patterns[index]]

        def matches(delay):
            return all(stream[cycle] == pattern[cycle - delay] for cycle in range(delay, length))

        expected = chain["flops"]
        if matches(expected):
            results.append((index, True, f"pattern after {expected} cycles"))
            continue
        seen = [delay for delay in range(length - EXTRA_BITS // 2) if matches(delay)]
        text = f"pattern seen after {seen[0]} cycles" if seen else "pattern never seen"
        results.append((index, False, f"{text}, traced {expected} flops"))
    return results


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--models", required=True, nargs="+",
                        help="models of the cells that Liberty can't describe and of the macros, with their defines")
    parser.add_argument("--build", required=True, help="folder for the testbench and simulator")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    try:
        kinds = cell_kinds(args.liberty)
        modelled = modelled_cells(args.models)
        netlist = parse_netlist(args.netlist)
        top, ports, chains, missing = trace_chains(netlist, kinds, modelled)
        failures = []
        if len(chains) != args.chains:
            failures.append(f"{len(chains)} chains, expected {args.chains}")
        lengths = [chain["flops"] for chain in chains]
        for chain in chains:
            print(f"chain {chain['index']}: {chain['flops']} flops, {len(chain['latches'])} lockup latches"
                  + (", inverting" if chain["inverted"] else ""))
        if missing:
            failures.append(f"{len(missing)} flops on no chain ({', '.join(missing[:3])})")
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within one flop")

        build = Path(args.build)
        build.mkdir(parents=True, exist_ok=True)
        flat = build / f"{top}.flat.sv"
        flatten(netlist, kinds, modelled, flat)
        generator = random.Random(args.seed)
        length = max(lengths) + EXTRA_BITS
        patterns = {chain["index"]: [generator.getrandbits(1) for _ in range(length)] for chain in chains}
        bench = build / "scan_shift_tb.sv"
        write_bench(bench, top, ports, chains, patterns, length)
        program = build / "obj" / "scan_shift_tb"
        command = shlex.split(args.verilator) + [
            "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
            "--x-assign", "unique", "-j", str(args.threads), "--top-module", "scan_shift_tb",
            "--Mdir", str(build / "obj"), "-o", "scan_shift_tb", str(bench), str(flat), *args.models]
        with open(build / "build.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise CheckError(f"the simulator build failed; see {build / 'build.log'}")
        run = subprocess.run([str(program), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                             capture_output=True, text=True, timeout=3600)
        (build / "run.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise CheckError(f"the simulation exited with {run.returncode}; see {build / 'run.log'}")
        for index, ok, text in judge(run.stdout, chains, patterns, length):
            print(f"chain {index}: {'PASS' if ok else 'FAIL'} {text}")
            if not ok:
                failures.append(f"chain {index}: {text}")
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"SCAN_SHIFT ERROR {error}")
        return 1

    flops = sum(lengths)
    summary = f"SCAN_SHIFT chains {len(chains)} flops {flops} length {min(lengths)}..{max(lengths)}"
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"{summary} FAIL")
        return 1
    print(f"{summary} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
