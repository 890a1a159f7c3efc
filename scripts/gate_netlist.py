import re
from pathlib import Path


class CheckError(Exception):
    pass


def liberty_groups(path):
    token = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)
    text = Path(path).read_text()
    stack = [{"type": "library", "args": [], "attrs": {}, "groups": []}]
    words = []

    def commit():
        if len(words) >= 3 and words[1] == ":":
            stack[-1]["attrs"][words[0]] = " ".join(words[2:]).strip('"')
        words.clear()

    for match in token.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word == "\\\n":
            continue
        if word == "\n":
            # an attribute may end at the line without its semicolon
            if len(words) >= 3 and words[1] == ":":
                commit()
        elif word == "{":
            opening = max((index for index, item in enumerate(words) if item == "("), default=-1)
            if opening < 1 or words[-1] != ")":
                raise CheckError(f"{path}: group header {' '.join(words)} not understood")
            group = {"type": words[opening - 1], "args": [w.strip('"') for w in words[opening + 1:-1] if w != ","],
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            words.clear()
        elif word == "}":
            commit()
            stack.pop()
        elif word == ";":
            commit()
        else:
            words.append(word)
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return stack[0]["groups"][0]


def cell_kinds(paths):
    kinds = {}
    for path in paths:
        library = liberty_groups(path)
        for cell in library["groups"]:
            if cell["type"] != "cell":
                continue
            name = cell["args"][0]
            groups = cell["groups"]
            pins = {group["args"][0]: group["attrs"] for group in groups if group["type"] == "pin"}
            outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
            inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
            info = {"outputs": set(outputs), "inputs": set(inputs),
                    "functions": {pin: pins[pin].get("function") for pin in outputs}}
            test = next((group for group in groups if group["type"] == "test_cell"), None)
            if "clock_gating_integrated_cell" in cell["attrs"]:
                info["kind"] = "clock_gate"
            elif any(group["type"] == "ff" for group in groups):
                info["kind"] = "flop"
                info["state"] = next(group for group in groups if group["type"] == "ff")
                if test:
                    test_pins = {group["args"][0]: group["attrs"] for group in test["groups"] if group["type"] == "pin"}
                    info["scan_in"] = next((p for p, a in test_pins.items() if a.get("signal_type") == "test_scan_in"), None)
                    info["scan_out"] = next((p for p, a in test_pins.items() if a.get("signal_type") == "test_scan_out"), None)
            elif any(group["type"] == "latch" for group in groups):
                latch = next(group for group in groups if group["type"] == "latch")
                info["kind"] = "latch"
                info["state"] = latch
                info["data_in"] = latch["attrs"].get("data_in")
                info["data_out"] = next((p for p in outputs if pins[p].get("function") == latch["args"][0]), None)
            elif len(inputs) == 1 and len(outputs) == 1:
                function = pins[outputs[0]].get("function", "").replace(" ", "")
                if function == inputs[0]:
                    info["kind"] = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                    info["kind"] = "inverter"
                else:
                    info["kind"] = "logic"
            elif len(inputs) == 2 and len(outputs) == 1 and \
                    pins[outputs[0]].get("function", "").replace(" ", "").replace("*", "&").strip("()") in \
                    (f"{inputs[0]}&{inputs[1]}", f"{inputs[1]}&{inputs[0]}"):
                info["kind"] = "and2"
            else:
                info["kind"] = "logic"
            kinds[name] = info
    return kinds


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=#]|\S")


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends early")
        word = tokens[position]
        if expected is not None and word != expected:
            context = " ".join(tokens[max(0, position - 8):position + 4])
            raise CheckError(f"{path}: expected '{expected}' at '{word}' in: {context}")
        position += 1
        return word

    def name(word):
        return word[1:] if word.startswith("\\") else word

    def bit_list(word_range):
        high, low = word_range
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    vectors = {}

    def term():
        word = take()
        if word == "{":
            bits = []
            while True:
                bits.extend(term())
                if take() == "}":
                    return bits
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        net = name(word)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = int(take())
            take("]")
            return [f"{net}[{index}]"]
        if net in vectors:
            return [f"{net}[{bit}]" for bit in bit_list(vectors[net])]
        return [net]

    take("module")
    top = name(take())
    take("(")
    while take() != ")":
        pass
    take(";")
    ports = {}
    instances = []
    assigns = []
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                signal = name(take())
                if width:
                    vectors[signal] = width
                if word != "wire":
                    bits = [f"{signal}[{bit}]" for bit in bit_list(width)] if width else [signal]
                    for bit in bits:
                        ports[bit] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = term()
            take("=")
            right = term()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths to {left[0]}")
            assigns.extend(zip(left, right))
        elif re.match(r"[A-Za-z_\\]", word):
            cell = word
            instance = name(take())
            take("(")
            pins = {}
            if tokens[position] != ")":
                while True:
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = term() if tokens[position] != ")" else []
                    take(")")
                    if take() == ")":
                        break
            else:
                take(")")
            take(";")
            instances.append((cell, instance, pins))
        else:
            context = " ".join(tokens[max(0, position - 8):position + 4])
            raise CheckError(f"{path}: statement not understood at '{word}' in: {context}")
    return top, ports, instances, assigns




def normalized(function, where):
    # a complement may also be written after a pin name (RESET_B')
    text = re.sub(r"([A-Za-z_]\w*)\s*'", r"!\1", function).replace(" ", "")
    if not re.fullmatch(r"[\w!*+^()]+", text):
        raise CheckError(f"{where}: function {function} not understood")
    return text


def expression(function, nets, where):
    if function in ("0", "1"):
        return f"1'b{function}"
    function = normalized(function, where)

    def pin_net(match):
        word = match.group(0)
        if word not in nets:
            raise CheckError(f"{where}: function {function} names {word}, which is not connected")
        return f"({nets[word]})"

    text = re.sub(r"[A-Za-z_]\w*", pin_net, function)
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def modelled_cells(models):
    names = set()
    for model in models:
        if not model.startswith(("+", "-")):
            names.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    return names


def verilog_name(net, ports=()):
    if re.fullmatch(r"[A-Za-z_][\w$]*", net) or net in ("1'b0", "1'b1") or net in ports:
        return net
    return f"\\{net} "


def flatten(netlist, kinds, kept, path):
    """Writes the netlist with each Liberty cell as an expression or a register, and the kept cells as instances."""
    top, ports, instances, assigns = netlist
    vectors = {}
    for bit, direction in ports.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        vectors.setdefault(base, [direction, []])[1].append(index)
    declared = set()
    body = []
    nets = set()
    for cell, instance, pins in instances:
        where = f"{instance} ({cell})"
        if cell in kept:
            connections = ", ".join(f".{pin}({{{', '.join(verilog_name(bit, ports) for bit in bits)}}})" for pin, bits in pins.items())
            body.append(f"  {cell} \\{instance}  ({connections});")
            nets.update(bit for bits in pins.values() for bit in bits)
            continue
        info = kinds.get(cell)
        if info is None:
            raise CheckError(f"{where}: no Liberty cell and no model")
        connected = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}
        named = {pin: verilog_name(net, ports) for pin, net in connected.items()}
        nets.update(connected.values())
        if info["kind"] in ("flop", "latch"):
            state = info["state"]
            variable = f"state_{len(declared)}"
            declared.add(variable)
            body.append(f"  logic {variable};")
            clear = state["attrs"].get("clear")
            preset = state["attrs"].get("preset")
            if clear and preset:
                raise CheckError(f"{where}: a register with both clear and preset is not modelled")
            reset_value, reset = ("1'b0", clear) if clear else ("1'b1", preset)
            reset = normalized(reset, where) if reset else None
            if info["kind"] == "flop":
                clock = normalized(state["attrs"]["clocked_on"], where)
                edges = [f"{'negedge' if clock.startswith('!') else 'posedge'} {named[clock.lstrip('!')]}"]
                if reset:
                    edges.append(f"{'negedge' if reset.startswith('!') else 'posedge'} {named[reset.lstrip('!')]}")
                next_state = expression(state["attrs"]["next_state"], named, where)
                if reset:
                    body.append(f"  always @({' or '.join(edges)}) if ({expression(reset, named, where)}) {variable} <= {reset_value}; "
                                f"else {variable} <= {next_state};")
                else:
                    body.append(f"  always @({edges[0]}) {variable} <= {next_state};")
            else:
                enable = expression(state["attrs"]["enable"], named, where)
                data = expression(state["attrs"]["data_in"], named, where)
                if reset:
                    body.append(f"  always_latch if ({expression(reset, named, where)}) {variable} = {reset_value}; "
                                f"else if ({enable}) {variable} = {data};")
                else:
                    body.append(f"  always_latch if ({enable}) {variable} = {data};")
            states = {state["args"][0]: variable, state["args"][1]: f"~{variable}"} if len(state["args"]) > 1 else {state["args"][0]: variable}
            for pin in info["outputs"]:
                if pin in connected:
                    function = info["functions"].get(pin)
                    if function not in states:
                        raise CheckError(f"{where}: output {pin} = {function} not modelled")
                    body.append(f"  assign {named[pin]} = {states[function]};")
        elif info["kind"] == "clock_gate":
            raise CheckError(f"{where}: a clock gate needs a model of its own")
        else:
            for pin in info["outputs"]:
                if pin in connected:
                    function = info["functions"].get(pin)
                    if function is None:
                        raise CheckError(f"{where}: output {pin} has no function")
                    body.append(f"  assign {named[pin]} = {expression(function, named, where)};")
    for left, right in assigns:
        body.append(f"  assign {verilog_name(left, ports)} = {verilog_name(right, ports)};")
        nets.update((left, right))
    header = [f"module {top} ("]
    header.append(",\n".join(f"  {direction} logic {f'[{max(indexes)}:{min(indexes)}] ' if indexes[0] is not None else ''}{base}"
                             for base, (direction, indexes) in vectors.items()))
    header.append(");")
    wires = sorted(net for net in nets if net not in ports and not net.startswith("1'b"))
    lines = header + [f"  wire {verilog_name(net, ports)};" for net in wires] + body + ["endmodule"]
    text = "// generated by scripts/gate_netlist.py from the layout's netlist and the cells' Liberty\n" + "\n".join(lines) + "\n"
    # an unchanged file keeps its date, so that the simulator can skip its build
    if not Path(path).is_file() or Path(path).read_text() != text:
        Path(path).write_text(text)
