#!/usr/bin/env python3
import argparse
import math
import re
import sys

MACRO_PREFIX = "RM_IHPSG13"
MACRO_CLOCK = "A_CLK"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock tree", "registers", "combinational", "SRAMs", "other"]
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.gate_clock = set()
        self.gate_output = set()
        self.functions = {}
        self.sequential = False
        self.gating = False
        self.kind = None

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        if "[" in pin:
            return self.directions.get(pin[: pin.index("[")])
        return None


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " \n", text)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            break
        tokens.append((match.group(match.lastindex), match.start(match.lastindex)))
        position = match.end()
    rest = text[position:]
    if rest.strip():
        line = text.count("\n", 0, position + len(rest) - len(rest.lstrip())) + 1
        raise Failure(f"{path}:{line}: cannot parse {rest.lstrip()[:40]!r}")
    return text, tokens


def parse_groups(text, tokens, path):
    root = ("", [], {}, [])
    stack = [root]
    index = 0
    count = len(tokens)

    def fail(at, what):
        line = text.count("\n", 0, tokens[min(at, count - 1)][1]) + 1
        raise Failure(f"{path}:{line}: {what}")

    while index < count:
        word = tokens[index][0]
        if word == "}":
            if len(stack) == 1:
                fail(index, "unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if word in "{}();:,":
            fail(index, f"unexpected {word!r}")
        following = tokens[index + 1][0] if index + 1 < count else ";"

        # the ';' is optional: the SRAM library leaves it off some attributes
        if following == ":":
            if index + 2 >= count or tokens[index + 2][0] in "{}();:,":
                fail(index, f"attribute {word} has no value")
            stack[-1][2][word] = tokens[index + 2][0].strip('"')
            index += 4 if index + 3 < count and tokens[index + 3][0] == ";" else 3
            continue

        # group or complex attribute
        if following != "(":
            fail(index, f"expected ':' or '(' after {word}")
        end = index + 2
        depth = 1
        while end < count:
            if tokens[end][0] == "(":
                depth += 1
            elif tokens[end][0] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if end == count:
            fail(index, f"no ')' for {word}")
        arguments = [part.strip('"') for part in "".join(token for token, _ in tokens[index + 2 : end]).split(",")]
        index = end + 1
        if index < count and tokens[index][0] == "{":
            group = (word, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            index += 1
        elif index < count and tokens[index][0] == ";":
            index += 1
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces at end of file")
    return root


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_][\w\[\]]*", expression))


def read_cell(group):
    cell = Cell(group[1][0])
    cell.gating = "clock_gating_integrated_cell" in group[2]

    def add_pin(name, attributes, default):
        direction = attributes.get("direction", default)
        cell.directions[name] = direction
        if attributes.get("clock") == "true":
            cell.clock_pins.add(name)
        if attributes.get("clock_gate_clock_pin") == "true":
            cell.gate_clock.add(name)
        if attributes.get("clock_gate_out_pin") == "true":
            cell.gate_output.add(name)
        if "function" in attributes:
            cell.functions[name] = attributes["function"].replace(" ", "")
        return direction

    for kind, arguments, attributes, children in group[3]:
        if kind == "pin":
            for name in arguments:
                add_pin(name, attributes, None)
        elif kind in ("bus", "bundle"):
            direction = add_pin(arguments[0], attributes, None)
            for child in children:
                if child[0] == "pin":
                    for name in child[1]:
                        add_pin(name, child[2], direction)
        elif kind == "pg_pin":
            cell.directions[arguments[0]] = "supply"
        elif kind in ("ff", "ff_bank"):
            cell.sequential = True
            cell.clock_pins |= pin_names(attributes.get("clocked_on", ""))
        elif kind in ("latch", "latch_bank"):
            cell.sequential = True
            cell.clock_pins |= pin_names(attributes.get("enable", ""))
        elif kind == "statetable":
            cell.gating = True

    for name, direction in cell.directions.items():
        if direction is None:
            raise Failure(f"cell {cell.name} pin {name} has no direction")
    inputs = [name for name, direction in cell.directions.items() if direction == "input"]
    outputs = [name for name, direction in cell.directions.items() if direction == "output"]

    if cell.name.startswith(MACRO_PREFIX):
        cell.kind = "macro"
        if MACRO_CLOCK not in cell.directions:
            raise Failure(f"macro {cell.name} has no {MACRO_CLOCK} pin")
    elif cell.gating:
        cell.kind = "gate"
        if not cell.gate_clock:
            cell.gate_clock = {name for name in inputs if name in cell.clock_pins}
        if not cell.gate_output:
            cell.gate_output = set(outputs)
        if len(cell.gate_clock) != 1 or not cell.gate_output:
            raise Failure(f"clock gate {cell.name} has no single clock pin and gated output")
    elif cell.sequential:
        cell.kind = "register"
        if not cell.clock_pins & set(inputs):
            raise Failure(f"register {cell.name} has no clock pin")
    elif not inputs or not outputs:
        cell.kind = "other"
    elif len(inputs) == 1 and len(outputs) == 1 and cell.functions.get(outputs[0]) in (
        inputs[0], f"({inputs[0]})", f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        cell.kind = "buffer"
    else:
        cell.kind = "logic"
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_groups(*tokenize(path), path)
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise Failure(f"{path}: no library group")
        for library in libraries:
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = read_cell(group)
                if cell.name in cells:
                    raise Failure(f"{path}: cell {cell.name} is also in another library")
                cells[cell.name] = cell
    return cells


def read_instances(path):
    instances = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: power is not a number: {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: power is not finite: {line.strip()!r}")
            if fields[0] in seen:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            seen.add(fields[0])
            instances.append((fields[0], fields[1], values[3]))
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_def(path):
    components = {}
    nets = []
    section = None
    declared = 0
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared = int(words[1])
                continue
            if text == "END " + section:
                found = len(components) if section == "COMPONENTS" else len(nets)
                if found != declared:
                    raise Failure(f"{path}:{number}: {found} {section.lower()}, {declared} declared")
                section = None
                continue

            # components
            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    if len(words) < 3:
                        raise Failure(f"{path}:{number}: cannot parse component {text!r}")
                    name = words[1].replace("\\", "")
                    if name in components:
                        raise Failure(f"{path}:{number}: component {name} placed twice")
                    components[name] = words[2]
                elif text and not text.startswith("+") and text != ";":
                    raise Failure(f"{path}:{number}: cannot parse component line {text!r}")
                continue

            # net connections
            if text.startswith("- "):
                words = text.split()
                connections = []
                nets.append((words[1].replace("\\", ""), connections))
                words = words[2:]
                header = True
            elif header:
                words = text.split()
            else:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                    index += 4
                elif word in ("+", ";") or word.startswith("+"):
                    header = False
                    break
                else:
                    raise Failure(f"{path}:{number}: cannot parse net connection {text!r}")
    if section is not None:
        raise Failure(f"{path}: {section} section has no end")
    if not components or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def label(mask, clocks, empty):
    if mask == 0:
        return empty
    members = [clock for bit, clock in enumerate(clocks) if mask >> bit & 1]
    return members[0] if len(members) == 1 else "several"


def classify(instances, components, nets, cells, clocks):

    # instances against layout and libraries
    names = [name for name, _, _ in instances]
    missing = [name for name in names if name not in components]
    if missing:
        raise Failure(f"{len(missing)} instances of the power table are not in the DEF, e.g. {missing[0]}")
    listed = set(names)
    unlisted = [name for name in components if name not in listed]
    if unlisted:
        raise Failure(f"{len(unlisted)} DEF components are not in the power table, e.g. {unlisted[0]}")
    for name, cell, _ in instances:
        if components[name] != cell:
            raise Failure(f"instance {name} is {cell} in the power table but {components[name]} in the DEF")
    unknown = sorted({cell for cell in components.values() if cell not in cells})
    if unknown:
        raise Failure(f"cells not in the Liberty files: {' '.join(unknown)}")

    # net connectivity
    number = {name: index for index, name in enumerate(names)}
    kinds = [cells[cell].kind for _, cell, _ in instances]
    masters = [cells[cell] for _, cell, _ in instances]
    loads = []
    outputs = [[] for _ in names]
    port_nets = {}
    for net, connections in nets:
        sinks = []
        for instance, pin in connections:
            if instance == "PIN":
                port_nets.setdefault(pin, []).append(len(loads))
                continue
            if instance not in number:
                raise Failure(f"net {net} connects {instance}, which is not a DEF component")
            index = number[instance]
            direction = masters[index].direction(pin)
            if direction is None:
                raise Failure(f"net {net} connects {instance} pin {pin}, which {masters[index].name} does not have")
            if direction in ("input", "inout"):
                sinks.append((index, pin))
            if direction in ("output", "inout"):
                outputs[index].append((pin, len(loads)))
        loads.append(sinks)

    # clock network
    tree = [0] * len(names)
    reached = {}
    for bit, clock in enumerate(clocks):
        if clock not in port_nets:
            raise Failure(f"clock port {clock} is on no net of the DEF")
        queue = list(port_nets[clock])
        while queue:
            for index, pin in loads[queue.pop()]:
                kind = kinds[index]
                master = masters[index]
                if kind in ("register", "macro") and pin in master.clock_pins:
                    reached[index, pin] = reached.get((index, pin), 0) | 1 << bit
                    continue
                if kind == "buffer" or (kind == "gate" and pin in master.gate_clock):
                    if tree[index] >> bit & 1:
                        continue
                    tree[index] |= 1 << bit
                    queue.extend(net for output, net in outputs[index]
                                 if kind == "buffer" or output in master.gate_output)

    # register and macro clocks
    source = [0] * len(names)
    for index, kind in enumerate(kinds):
        if kind == "register":
            for pin in masters[index].clock_pins:
                source[index] |= reached.get((index, pin), 0)
        elif kind == "macro":
            source[index] = reached.get((index, MACRO_CLOCK), 0)

    # register and macro fan-out
    logic = [kind in ("buffer", "gate", "logic") and not tree[index] for index, kind in enumerate(kinds)]
    seen = [0] * len(names)
    queue = []
    for index, kind in enumerate(kinds):
        if kind in ("register", "macro") and source[index]:
            for _, net in outputs[index]:
                for load, _ in loads[net]:
                    if logic[load] and seen[load] | source[index] != seen[load]:
                        seen[load] |= source[index]
                        queue.append(load)
    # walk with a worklist rather than a topological sort, so that a combinational loop cannot stall it
    while queue:
        index = queue.pop()
        for _, net in outputs[index]:
            for load, _ in loads[net]:
                if logic[load] and seen[load] | seen[index] != seen[load]:
                    seen[load] |= seen[index]
                    queue.append(load)

    # group and column
    placed = []
    for index, kind in enumerate(kinds):
        if tree[index]:
            placed.append(("clock tree", label(tree[index], clocks, "none")))
        elif kind == "register":
            placed.append(("registers", label(source[index], clocks, "none")))
        elif kind == "macro":
            placed.append(("SRAMs", label(source[index], clocks, "none")))
        elif logic[index]:
            placed.append(("combinational", label(seen[index], clocks, "ports")))
        else:
            placed.append(("other", "none"))
    return placed


def write_table(title, instances, placed, clocks):
    columns = list(clocks) + ["several", "ports", "none"]
    buckets = {}
    for (_, _, power), key in zip(instances, placed):
        buckets.setdefault(key, []).append(power)
        buckets.setdefault((key[0], "total"), []).append(power)
        buckets.setdefault(("total", key[1]), []).append(power)
        buckets.setdefault(("total", "total"), []).append(power)

    rows = [["group"] + columns + ["total"]]
    for group in GROUPS + ["total"]:
        row = [group]
        for column in columns + ["total"]:
            values = buckets.get((group, column))
            row.append(f"{math.fsum(values) * 1e3:.2f}" if values else "")
        rows.append(row)
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]

    def rule(mark):
        return "   +" + "+".join(mark * (width + 2) for width in widths) + "+"

    def line(row):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return "   | " + " | ".join(cells) + " |"

    print(f".. table:: {title}")
    print()
    print(rule("-"))
    print(line(rows[0]))
    print(rule("="))
    for row in rows[1:]:
        print(line(row))
        print(rule("-"))
    print()
    return math.fsum(buckets[("total", "total")]) * 1e3


def main():
    parser = argparse.ArgumentParser(description="workload power of a block by group and by clock, as a reST table")
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--title", required=True)
    parser.add_argument("--power-mw", type=float, help="sign-off total to check the table against")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        instances = read_instances(args.instances)
        components, nets = read_def(args.def_file)
        placed = classify(instances, components, nets, cells, args.clocks)
    except (Failure, OSError, UnicodeDecodeError) as error:
        sys.exit(f"power_groups: {error}")

    total = write_table(args.title, instances, placed, args.clocks)
    print(f"Total of the table: {total:.6f} mW.")
    if args.power_mw is not None:
        difference = total - args.power_mw
        if abs(difference) < 5e-7:
            difference = 0.0
        print()
        print(f"Sign-off total: {args.power_mw:.6f} mW, difference {difference:+.6f} mW.")
        if abs(difference) > 0.01:
            sys.exit(f"power_groups: table total {total:.6f} mW differs from sign-off {args.power_mw:.6f} mW")


if __name__ == "__main__":
    main()
