#!/usr/bin/env python3
"""Reset-domain crossings of a gate-level netlist."""

import argparse
import itertools
import re
import sys
from collections import defaultdict, deque
from pathlib import Path


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\[]+(?:\[[^\]]*\])?)', re.S)


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"Liberty text not read at offset {position}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            yield token
    if position != len(text):
        raise CheckError(f"Liberty text not read at offset {position}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attrs[token] = tokens[index + 2].strip('"')
            index += 3
        elif following == "(":
            close = tokens.index(")", index)
            args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
        else:
            raise CheckError(f"{path}: unexpected '{token}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


# Boolean functions of Liberty, as nested tuples

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise CheckError(f"function '{text}' not read")
    node, rest = parse_or(tokens)
    if rest:
        raise CheckError(f"function '{text}' not read")
    return node


def parse_or(tokens):
    node, tokens = parse_and(tokens)
    while tokens and tokens[0] in "+|":
        right, tokens = parse_and(tokens[1:])
        node = ("or", node, right)
    return node, tokens


def parse_and(tokens):
    node, tokens = parse_xor(tokens)
    while tokens and (tokens[0] in "*&" or tokens[0] not in "+|^)'"):
        if tokens[0] in "*&":
            tokens = tokens[1:]
        right, tokens = parse_xor(tokens)
        node = ("and", node, right)
    return node, tokens


def parse_xor(tokens):
    node, tokens = parse_unary(tokens)
    while tokens and tokens[0] == "^":
        right, tokens = parse_unary(tokens[1:])
        node = ("xor", node, right)
    return node, tokens


def parse_unary(tokens):
    if not tokens:
        raise CheckError("function ends early")
    if tokens[0] == "!":
        node, tokens = parse_unary(tokens[1:])
        return ("not", node), tokens
    if tokens[0] == "(":
        node, tokens = parse_or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise CheckError("unbalanced parentheses in a function")
        tokens = tokens[1:]
    elif tokens[0] in "01":
        node, tokens = ("const", int(tokens[0])), tokens[1:]
    elif tokens[0][0].isalpha() or tokens[0][0] == "_":
        node, tokens = ("var", tokens[0]), tokens[1:]
    else:
        raise CheckError(f"unexpected '{tokens[0]}' in a function")
    while tokens and tokens[0] == "'":
        node, tokens = ("not", node), tokens[1:]
    return node, tokens


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


def sensitivity(node, constants):
    """Inputs that can change the function, and its value if it is constant."""
    free = sorted(variables(node) - set(constants))
    values = dict(constants)
    results = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        values.update(zip(free, bits))
        results[bits] = evaluate(node, values)
    relevant = set()
    for position, name in enumerate(free):
        for bits, result in results.items():
            if bits[position] == 0:
                flipped = bits[:position] + (1,) + bits[position + 1:]
                if results[flipped] != result:
                    relevant.add(name)
                    break
    outcomes = set(results.values())
    return relevant, outcomes.pop() if len(outcomes) == 1 else None


# cells

class Cell:
    """Pin roles of one library cell.

    kind is comb, register, macro, block or unknown. A register's roles pair
    reset, data and clock with functions of its pins, and its outputs hold
    the state.
    """

    def __init__(self, name, kind, directions):
        self.name = name
        self.kind = kind
        self.directions = directions
        self.functions = {}
        self.roles = []
        self.clocks = set()


def liberty_cells(path, blocks):
    cells = {}
    for library in parse_liberty(path).find("library"):
        for group in library.find("cell"):
            cell = liberty_cell(group, group.args[0] in blocks)
            if cell:
                cells[cell.name] = cell
    return cells


def liberty_cell(group, is_block):
    name = group.args[0]
    directions = {}
    pins = {}
    for pin in group.find("pin") + group.find("bus"):
        direction = pin.attrs.get("direction")
        for inner in [pin] + pin.find("pin"):
            for pin_name in inner.args:
                pins[re.sub(r"\[.*", "", pin_name)] = (pin, inner)
                directions[re.sub(r"\[.*", "", pin_name)] = direction or inner.attrs.get("direction")
    signal_pins = {pin: direction for pin, direction in directions.items() if direction != "internal"}
    if is_block:
        return Cell(name, "block", signal_pins)
    if group.find("memory"):
        cell = Cell(name, "macro", signal_pins)
        cell.clocks = {pin for pin, (outer, inner) in pins.items()
                       if "true" in (outer.attrs.get("clock"), inner.attrs.get("clock"))}
        return cell
    if any(direction not in ("input", "output") for direction in signal_pins.values()):
        return Cell(name, "unknown", signal_pins)

    # Scan cells carry a plain copy of their register for test; the cell's
    # own ff group is the one that counts.
    registers = group.find("ff") + group.find("latch")
    if registers or group.find("statetable"):
        cell = Cell(name, "register", signal_pins)
        for register in registers:
            for attr, role in (("clear", "reset"), ("preset", "reset"), ("next_state", "data"),
                               ("data_in", "data"), ("enable", "data"), ("clocked_on", "clock")):
                if attr in register.attrs:
                    cell.roles.append((role, parse_function(register.attrs[attr])))
        if group.attrs.get("clock_gating_integrated_cell"):
            for pin, (outer, inner) in pins.items():
                if outer.attrs.get("clock_gate_clock_pin") == "true":
                    cell.roles.append(("clock", ("var", pin)))
                if "true" in (outer.attrs.get("clock_gate_enable_pin"), outer.attrs.get("clock_gate_test_pin")):
                    cell.roles.append(("data", ("var", pin)))
        used = set().union(*(variables(function) for _, function in cell.roles)) if cell.roles else set()
        inputs = {pin for pin, direction in signal_pins.items() if direction == "input"}
        if not cell.roles or inputs - used:
            cell.kind = "unknown"
        return cell

    cell = Cell(name, "comb", signal_pins)
    for pin, (outer, inner) in pins.items():
        if signal_pins.get(pin) == "output":
            # High-impedance nets are not modelled.
            if "function" not in outer.attrs or "three_state" in outer.attrs:
                return Cell(name, "unknown", signal_pins)
            cell.functions[pin] = parse_function(outer.attrs["function"])
    inputs = {pin for pin, direction in signal_pins.items() if direction == "input"}
    used = set().union(*(variables(function) for function in cell.functions.values())) if cell.functions else set()
    if cell.functions and inputs - used:
        cell.kind = "unknown"
    return cell


RTL_PORT = re.compile(r"^\s*(input|output|inout)\b[^;,)]*?(\w+)\s*(?:,|\)\s*;|$)", re.M)


def rtl_block(name, path):
    header = re.search(rf"^module\s+{name}\b(.*?)\)\s*;", Path(path).read_text(), re.M | re.S)
    ports = {port: direction for direction, port in RTL_PORT.findall(header.group(1) + "\n")} if header else {}
    if not ports:
        raise CheckError(f"{path}: no ports of {name}")
    return Cell(name, "block", ports)


ASSIGN = Cell("assign", "comb", {"A": "input", "X": "output"})
ASSIGN.functions["X"] = ("var", "A")


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  |(?P<escaped>\\\S+)|(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{}:;,.#=])""", re.X | re.S)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: not read: {text[position:].splitlines()[0][:60]}")
        if match.lastgroup != "skip":
            value = match.group()
            tokens.append((value[1:] if match.lastgroup == "escaped" else value, match.lastgroup, line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
    digits = digits.lstrip("sS")[1:].strip().replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"unknown bits in constant {text}")
    value = int(digits, base)
    width = int(width) if width else max(value.bit_length(), 1)
    return [f"'{(value >> bit) & 1}" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []


def parse_netlist(path):
    tokens = verilog_tokens(Path(path).read_text(), path)
    modules = {}
    index = 0

    def peek():
        return tokens[index][0] if index < len(tokens) else ""

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: ends early")
        value, kind, line = tokens[index]
        if expected is not None and value != expected:
            raise CheckError(f"{path}:{line}: '{expected}' expected, '{value}' found")
        index += 1
        return value

    def identifier():
        value, kind, line = tokens[index] if index < len(tokens) else ("", "", "end")
        if kind not in ("name", "escaped"):
            raise CheckError(f"{path}:{line}: a name expected, '{value}' found")
        return take()

    def number():
        value, kind, line = tokens[index]
        if kind != "number" or "'" in value:
            raise CheckError(f"{path}:{line}: an index expected, '{value}' found")
        return int(take())

    def optional_range():
        if peek() != "[":
            return None
        take("[")
        msb = number()
        take(":")
        lsb = number()
        take("]")
        return msb, lsb

    def expression():
        if peek() == "{":
            take("{")
            parts = [expression()]
            while peek() == ",":
                take(",")
                parts.append(expression())
            take("}")
            return ("concat", parts)
        if tokens[index][1] == "number":
            return ("const", constant_bits(take()))
        name = identifier()
        if peek() == "[":
            take("[")
            msb = number()
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = number()
            take("]")
            return ("slice", name, msb, lsb)
        return ("name", name)

    while index < len(tokens):
        take("module")
        module = Module(identifier())
        if module.name in modules:
            raise CheckError(f"{path}: module {module.name} given twice")
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                module.ports.append(identifier())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            line = tokens[index][2] if index < len(tokens) else "end"
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                if peek() in ("wire", "reg"):
                    take()
                span = optional_range()
                while True:
                    name = identifier()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                while True:
                    target = expression()
                    take("=")
                    module.instances.append(("assign", f"assign{len(module.instances)}", {"X": target, "A": expression()}, line))
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif tokens[index - 1][1] in ("name", "escaped"):
                if peek() == "#":
                    raise CheckError(f"{path}:{line}: parameters of {keyword} are not read")
                name = identifier()
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    connections[pin] = expression() if peek() != ")" else ("concat", [])
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, name, connections, line))
            else:
                raise CheckError(f"{path}:{line}: '{keyword}' not read")
        take("endmodule")
    return modules


def bits_of(expression, module, prefix, bound):
    """Global net names of an expression's bits, most significant first."""
    kind = expression[0]
    if kind == "const":
        return expression[1]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(part, module, prefix, bound)]
    name = expression[1]
    if kind == "slice":
        step = 1 if expression[3] >= expression[2] else -1
        locals_ = [f"{name}[{bit}]" for bit in range(expression[2], expression[3] + step, step)]
    elif name in module.ranges:
        msb, lsb = module.ranges[name]
        step = 1 if lsb >= msb else -1
        locals_ = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    else:
        locals_ = [name]
    return [bound.get(local, prefix + local) for local in locals_]


def flatten(modules, top, library):
    """Instances of library cells as (cell type, name, {pin: [nets]}), and the top's ports.

    A module that the library also holds, such as a black box, stays a cell.
    """
    cells = []

    def walk(module, prefix, bound, depth):
        if depth > 64:
            raise CheckError(f"hierarchy too deep at {prefix}")
        for kind, name, connections, line in module.instances:
            pins = {pin: bits_of(expression, module, prefix, bound) for pin, expression in connections.items()}
            if kind == "assign":
                if len(pins["X"]) != len(pins["A"]):
                    raise CheckError(f"line {line}: assignment of {len(pins['A'])} bits to {len(pins['X'])}")
                for bit, (target, source) in enumerate(zip(pins["X"], pins["A"])):
                    cells.append(("assign", f"{prefix}{name}[{bit}]", {"X": [target], "A": [source]}, line))
            elif kind in modules and kind not in library:
                child = modules[kind]
                child_bound = {}
                for pin, nets in pins.items():
                    if pin not in child.ports:
                        raise CheckError(f"{kind} has no port {pin} (instance {prefix}{name})")
                    local = bits_of(("name", pin), child, "", {})
                    if len(local) != len(nets):
                        raise CheckError(f"{prefix}{name}.{pin}: {len(nets)} bits for a port of {len(local)}")
                    child_bound.update(zip(local, nets))
                walk(child, f"{prefix}{name}.", child_bound, depth + 1)
            else:
                cells.append((kind, prefix + name, pins, line))

    walk(modules[top], "", {}, 0)
    module = modules[top]
    ports = {}
    for port in module.ports:
        if port not in module.directions:
            raise CheckError(f"port {port} of {top} has no direction")
        for bit in bits_of(("name", port), module, "", {}):
            ports[bit] = module.directions[port]
    return cells, ports


# the check

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def group_name(register):
    return re.sub(r"\[\d+\]$", "", register)


def read_synchronizers(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            raise CheckError(f"{path}:{number}: register, reset and reason expected")
        entries.append(tuple(words))
    return entries


def check(arguments):
    blocks = {}
    for block in arguments.block:
        name, _, rtl = block.partition("=")
        blocks[name] = rtl_block(name, rtl) if rtl else None
    library = {}
    for path in arguments.liberty:
        library.update(liberty_cells(path, blocks))
    for name, cell in blocks.items():
        if cell:
            library[name] = cell
        elif name not in library:
            raise CheckError(f"no pins of block {name}")
    library["assign"] = ASSIGN

    if not Path(arguments.netlist).is_file():
        raise CheckError(f"no netlist {arguments.netlist}")
    modules = parse_netlist(arguments.netlist)
    if not modules:
        raise CheckError(f"no module in {arguments.netlist}")
    children = {kind for module in modules.values() for kind, *_ in module.instances} | set(library)
    tops = [name for name in modules if name not in children]
    top = arguments.top or (tops[0] if len(tops) == 1 else None)
    if top not in modules:
        raise CheckError(f"no single top module among {', '.join(sorted(tops))}")
    instances, ports = flatten(modules, top, library)

    # connectivity
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, direction in ports.items():
        if direction == "input":
            drivers[net].append(("port", net))
    problems = []
    for kind, name, pins, line in instances:
        cell = library.get(kind)
        if cell is None or cell.kind == "unknown":
            problems.append(f"{name} (line {line}): pins of {kind} not known")
            continue
        for pin, nets in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                problems.append(f"{name} (line {line}): {kind} has no pin {pin}")
            for net in nets:
                (drivers if direction == "output" else loads)[net].append((name, pin))
    for net, sources in drivers.items():
        if len(sources) > 1 and not net.startswith("'"):
            problems.append(f"net {net} has {len(sources)} drivers")
    if problems:
        raise CheckError("; ".join(problems[:5]) + (f"; {len(problems) - 5} more" if len(problems) > 5 else ""))
    kinds = {name: kind for kind, name, pins, line in instances}
    connected = {name: pins for kind, name, pins, line in instances}
    if len(kinds) != len(instances):
        raise CheckError(f"{len(instances) - len(kinds)} instance names are given twice")

    # constants
    value = {"'0": 0, "'1": 1}
    for setting in arguments.constant:
        port, _, bit = setting.partition("=")
        if ports.get(port) != "input":
            raise CheckError(f"no input port {port} to hold at {bit}")
        value[port] = int(bit)
    pending = deque(name for name in connected if library[kinds[name]].kind == "comb")

    def pin_values(name):
        return {pin: value[nets[0]] for pin, nets in connected[name].items()
                if len(nets) == 1 and nets[0] in value}

    while pending:
        name = pending.popleft()
        cell = library[kinds[name]]
        known = pin_values(name)
        for pin, function in cell.functions.items():
            nets = connected[name].get(pin, [])
            _, constant = sensitivity(function, {key: known[key] for key in variables(function) if key in known})
            if constant is not None and nets and nets[0] not in value:
                value[nets[0]] = constant
                pending.extend(load for load, _ in loads[nets[0]] if library[kinds[load]].kind == "comb")

    def relevant(name, pin):
        """Outputs that a pin reaches, or the register roles that it drives."""
        cell = library[kinds[name]]
        known = pin_values(name)
        if cell.kind == "comb":
            return [nets for out, function in cell.functions.items()
                    for nets in [connected[name].get(out, [])]
                    if pin in sensitivity(function, {k: known[k] for k in variables(function) if k in known})[0]]
        if cell.kind == "register":
            return {role for role, function in cell.roles
                    if pin in sensitivity(function, {k: known[k] for k in variables(function) if k in known})[0]}
        return set()

    # trees
    registers = {name for name in connected if library[kinds[name]].kind == "register"}
    reset_by = defaultdict(set)
    reached = defaultdict(lambda: defaultdict(set))
    macro_pins = defaultdict(set)
    unseen = defaultdict(set)
    for reset in arguments.reset:
        if ports.get(reset) != "input":
            raise CheckError(f"no input port {reset}")
        origin = {reset: reset}
        queue = deque([reset])
        while queue:
            net = queue.popleft()
            for name, pin in loads[net]:
                cell = library[kinds[name]]
                if cell.kind == "comb":
                    for nets in relevant(name, pin):
                        for out in nets:
                            if out not in origin and out not in value:
                                origin[out] = origin[net]
                                queue.append(out)
                elif cell.kind == "register":
                    roles = relevant(name, pin)
                    if "reset" in roles and reset not in reset_by[name]:
                        reset_by[name].add(reset)
                        for out, direction in cell.directions.items():
                            for out_net in connected[name].get(out, []) if direction == "output" else []:
                                if out_net not in origin:
                                    origin[out_net] = register_name(name)
                                    queue.append(out_net)
                    if "data" in roles:
                        reached[name][reset].add(origin[net])
                elif cell.kind == "macro" and pin not in cell.clocks:
                    reached[name][reset].add(origin[net])
                    macro_pins[name, reset].add(pin)
                elif cell.kind == "block":
                    unseen[reset].add(f"{name}.{pin}")
        tree_registers = sum(1 for name in registers if reset in reset_by[name])
        if not tree_registers:
            raise CheckError(f"{reset} resets no register")
        print(f"PASS tree {reset}: resets {tree_registers} registers, {len(origin)} nets assert with it")

    # findings, by register
    synchronizers = read_synchronizers(arguments.synchronizers)
    used = set()
    findings = {}
    for name, by_reset in reached.items():
        register = register_name(name)
        for reset, sources in by_reset.items():
            if reset in reset_by[name]:
                continue
            entry = next((entry for entry in synchronizers
                          if entry[1] == reset and entry[0] in (register, group_name(register))), None)
            if entry:
                used.add(entry)
            finding = findings.setdefault((group_name(register), reset), {
                "bits": set(), "sources": set(), "resets": set(), "entry": entry,
                "pins": macro_pins.get((name, reset))})
            finding["bits"].add(register)
            finding["sources"] |= sources
            finding["resets"] |= reset_by[name]

    scope = arguments.scope + "."
    in_scope = sum(1 for name in registers if name.startswith(scope))
    if not in_scope:
        raise CheckError(f"no register under {arguments.scope}")
    violations = listed = 0
    known = defaultdict(int)
    for (register, reset), finding in sorted(findings.items()):
        bits = len(finding["bits"])
        sources = sorted(finding["sources"])
        via = ", ".join(sources[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
        if finding["pins"]:
            text = f"{register}: {reset} reaches {', '.join(sorted(finding['pins']))} from {via} (a macro, no reset)"
        else:
            cleared = f"reset by {' and '.join(sorted(finding['resets']))}" if finding["resets"] else "no reset"
            size = f" ({bits} bits)" if bits > 1 else ""
            text = f"{register}{size}: {reset} reaches the data pins from {via} ({cleared})"
        if finding["entry"]:
            listed += 1
            print(f"SYNC {text}, listed: {finding['entry'][2]}")
        elif register.startswith(scope):
            violations += 1
            print(f"FAIL {text}")
        else:
            known["macros" if finding["pins"] else "registers"] += 1
            known["bits"] += 0 if finding["pins"] else bits
            print(f"KNOWN {text}")
    for reset in arguments.reset:
        if unseen[reset]:
            shown = sorted(unseen[reset])
            print(f"NOTE {reset} reaches {len(shown)} inputs of blocks that the netlist does not show "
                  f"({', '.join(shown[:4])}{', ...' if len(shown) > 4 else ''})")

    # Every entry must match, so that the list stays true and its crossings
    # show that the trees reach as far as they should.
    stale = [entry for entry in synchronizers if entry not in used]
    for entry in stale:
        print(f"FAIL synchronizer {entry[0]}: {entry[1]} reaches no data pin of it")

    print(f"{'FAIL' if violations else 'PASS'} scope {arguments.scope}: {in_scope} registers, "
          f"{violations} crossings, {listed} synchronizer first stages")
    print(f"known findings outside {arguments.scope}: {known['registers'] + known['macros']} "
          f"({known['registers']} registers of {known['bits']} bits, {known['macros']} macros)")
    return violations == 0 and not stale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=RTL for a hardened block whose ports the RTL gives, or NAME alone")
    parser.add_argument("--reset", action="append", default=[], required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--top")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL reset crossings could not run: {error}")
        passed = False
    print(f"reset crossings of {arguments.netlist}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
