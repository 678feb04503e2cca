#!/usr/bin/env python3
"""Clock gate list of a flat netlist: every flop and macro clock pin traced to its gate and root."""

import argparse
import os
import re
import sys
from collections import defaultdict

FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__(sedf|sdf|edf|df|dl[rx])")
FUNCTIONAL_GATE = re.compile(r"^u_gate_")


class NetlistError(Exception):
    pass


# Liberty

def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.split("/*")[0]
            head = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', text)
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', text)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and cell is not None and key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif len(stack) == 3 and pin is not None and key in ("direction", "clock", "function"):
                    pin[key] = value
            for brace in re.findall(r"[{}]", text):
                if brace == "{":
                    kind, name = (head.group(1), head.group(2)) if head else ("", "")
                    head = None
                    stack.append(kind)
                    if len(stack) == 2 and kind == "cell":
                        cell = {"pins": {}, "gate": False, "state": False}
                        cells[name] = cell
                    elif len(stack) == 3 and cell is not None and kind in ("pin", "bus"):
                        pin = cell["pins"].setdefault(name, {})
                    elif len(stack) == 3 and cell is not None and kind in ("ff", "latch", "statetable"):
                        cell["state"] = True
                else:
                    if not stack:
                        raise NetlistError(f"{path}: unbalanced braces")
                    stack.pop()
                    if len(stack) < 3:
                        pin = None
                    if len(stack) < 2:
                        cell = None


def pin_direction(cells, cell, pin):
    entry = cells[cell]["pins"].get(pin)
    return entry.get("direction") if entry else None


def is_buffer(cells, cell):
    pins = cells[cell]["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if cells[cell]["state"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = pins[outputs[0]].get("function", "").replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return inputs[0], False
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], True
    return None


def clock_pins(cells, cell):
    return sorted(name for name, pin in cells[cell]["pins"].items()
                  if pin.get("clock") == "true" and pin.get("direction") == "input")


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"line {line}: cannot read '{snippet}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "line_comment", "block_comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "block_comment") else 0
        position = match.end()
    return tokens


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token[0] == "name" and token[1] == "endmodule" and not current:
            statements.append([token])
            continue
        current.append(token)
        if token[1] == ";" and token[0] == "symbol":
            statements.append(current)
            current = []
    if current:
        raise NetlistError(f"line {current[0][2]}: statement without ';'")
    return statements


def constant_bits(value, line):
    match = re.match(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", value)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    base = match.group(2).lower()
    if re.search(r"[xXzZ]", digits):
        return [f"1'b{'x'}"] * width
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


class Module:
    def __init__(self):
        self.name = None
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []


def parse_expression(tokens, index, module, line):
    # One operand: name, bit or part select, constant, or a concatenation; returns bits MSB first
    kind, value, _ = tokens[index]
    if value == "{" and kind == "symbol":
        bits = []
        index += 1
        while True:
            part, index = parse_expression(tokens, index, module, line)
            bits.extend(part)
            if tokens[index][1] == ",":
                index += 1
                continue
            if tokens[index][1] == "}":
                return bits, index + 1
            raise NetlistError(f"line {line}: bad concatenation")
    if kind == "constant":
        return constant_bits(value, line), index + 1
    if kind != "name":
        raise NetlistError(f"line {line}: unexpected '{value}'")
    name = value
    index += 1
    if index < len(tokens) and tokens[index][1] == "[":
        if tokens[index + 1][0] != "number":
            raise NetlistError(f"line {line}: bad select on {name}")
        high = int(tokens[index + 1][1])
        if tokens[index + 2][1] == "]":
            return [f"{name}[{high}]"], index + 3
        if tokens[index + 2][1] == ":" and tokens[index + 3][0] == "number" and tokens[index + 4][1] == "]":
            low = int(tokens[index + 3][1])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
        raise NetlistError(f"line {line}: bad select on {name}")
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    return [name], index


def parse_statement(statement, module):
    line = statement[0][2]
    words = [token[1] for token in statement]
    kinds = [token[0] for token in statement]
    first = words[0]

    if first == "endmodule":
        return
    if first == "module":
        if module.name is not None:
            raise NetlistError(f"line {line}: second module {words[1]}; the check reads flat netlists only")
        module.name = words[1]
        return

    if first in ("input", "output", "inout", "wire"):
        index = 1
        bus = None
        if words[index] == "[":
            if not (kinds[index + 1] == "number" and words[index + 2] == ":" and kinds[index + 3] == "number"
                    and words[index + 4] == "]"):
                raise NetlistError(f"line {line}: bad range")
            bus = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        names = []
        while index < len(words):
            if kinds[index] != "name":
                raise NetlistError(f"line {line}: cannot parse declaration")
            names.append(words[index])
            if words[index + 1] not in (",", ";"):
                raise NetlistError(f"line {line}: cannot parse declaration")
            index += 2
        for name in names:
            if bus:
                module.ranges[name] = bus
            step = -1 if bus and bus[0] >= bus[1] else 1
            bits = [f"{name}[{bit}]" for bit in range(bus[0], bus[1] + step, step)] if bus else [name]
            if first == "input":
                module.inputs.update(bits)
            elif first == "output":
                module.outputs.update(bits)
            elif first == "inout":
                raise NetlistError(f"line {line}: inout port {name}")
        return

    if first == "assign":
        left, index = parse_expression(statement, 1, module, line)
        if words[index] != "=":
            raise NetlistError(f"line {line}: cannot parse assign")
        right, index = parse_expression(statement, index + 1, module, line)
        if words[index] != ";" or len(left) != len(right):
            raise NetlistError(f"line {line}: cannot parse assign")
        module.assigns.append((left, right, line))
        return

    # Cell instance with named connections
    if len(words) < 4 or kinds[0] != "name" or kinds[1] != "name" or words[2] != "(":
        raise NetlistError(f"line {line}: cannot parse statement starting '{' '.join(words[:4])}'")
    cell, name = words[0], words[1]
    connections = {}
    index = 3
    while words[index] != ")":
        if words[index] != "." or kinds[index + 1] != "name" or words[index + 2] != "(":
            raise NetlistError(f"line {line}: cannot parse connection of {name}")
        pin = words[index + 1]
        index += 3
        if words[index] == ")":
            bits = []
        else:
            bits, index = parse_expression(statement, index, module, line)
        if words[index] != ")":
            raise NetlistError(f"line {line}: cannot parse connection {pin} of {name}")
        connections[pin] = bits
        index += 1
        if words[index] == ",":
            index += 1
    if words[index + 1:] != [";"]:
        raise NetlistError(f"line {line}: cannot parse instance {name}")
    module.instances.append((cell, name, connections, line))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = Module()
    for statement in split_statements(tokenize(text)):
        parse_statement(statement, module)
    if module.name is None:
        raise NetlistError("no module")
    return module


# Reasons and roots

def glob_match(pattern, name):
    # Brackets in register names are literal, so only * and ? are wild
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


def read_reasons(paths):
    roots = []
    reasons = []
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#")[0].strip()
                if not text:
                    continue
                fields = text.split()
                if fields[0] == "root" and len(fields) == 3:
                    roots.append((fields[1], fields[2]))
                elif fields[0] == "ungated" and len(fields) >= 4:
                    category, pattern = fields[1], fields[2]
                    reasons.append((category, pattern, text.split(None, 3)[3], f"{path}:{number}"))
                else:
                    raise NetlistError(f"{path}:{number}: cannot parse '{text}'")
    return roots, reasons


# Tracing

def register_name(instance):
    return instance.split("$")[0]


def gate_instance(name):
    parts = name.split(".")
    for index, part in enumerate(parts):
        if FUNCTIONAL_GATE.match(part):
            return ".".join(parts[:index + 1])
    return None


class Tracer:
    def __init__(self, module, cells, roots):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.instances = {}
        self.root_domains = {}
        self.port_domains = {}
        self.cache = {}
        for cell, name, connections, line in module.instances:
            self.instances[name] = (cell, connections)
        for pattern, domain in roots:
            matched = [name for name in self.instances if glob_match(pattern, name)]
            if pattern in module.inputs:
                self.port_domains[pattern] = domain
            elif not matched:
                raise NetlistError(f"root {pattern} is neither an instance nor an input port")
            for name in matched:
                self.root_domains[name] = domain
        for cell, name, connections, line in module.instances:
            for pin, bits in connections.items():
                if pin_direction(cells, cell, pin) != "output":
                    continue
                for bit_index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    if bit in self.drivers:
                        raise NetlistError(f"line {line}: net {bit} has a second driver ({name}.{pin})")
                    self.drivers[bit] = ("cell", name, pin)
        for left, right, line in module.assigns:
            for target, source in zip(left, right):
                if target in self.drivers:
                    raise NetlistError(f"line {line}: net {target} has a second driver (assign)")
                self.drivers[target] = ("assign", source, None)

    def constant(self, net):
        # A tie cell's output or a literal, seen through buffers and assigns
        for _ in range(1000):
            if net.startswith("1'b"):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, connections = self.instances[driver[1]]
            if cell.startswith("sky130_fd_sc_hd__conb"):
                return "1'b1" if driver[2] == "HI" else "1'b0"
            buffer = is_buffer(self.cells, cell)
            if buffer is None:
                return None
            net = connections[buffer[0]][0]
        return None

    def trace(self, net):
        # Returns (domain, root, gates nearest first) or raises with the reason
        seen = []
        gates = []
        try:
            while True:
                if net in self.cache:
                    cached = self.cache[net]
                    if isinstance(cached, NetlistError):
                        raise cached
                    domain, root = cached[0], cached[1]
                    gates = gates + cached[2]
                    break
                if net in (visited for visited, _ in seen):
                    raise NetlistError(f"clock loop at net {net}")
                seen.append((net, len(gates)))
                if net.startswith("1'b"):
                    raise NetlistError(f"clock tied to {net}")
                driver = self.drivers.get(net)
                if driver is None:
                    if net in self.port_domains:
                        domain, root = self.port_domains[net], f"port {net}"
                        break
                    if net in self.module.inputs:
                        raise NetlistError(f"clock from input port {net}, which is no clock root")
                    raise NetlistError(f"clock net {net} has no driver")
                if driver[0] == "assign":
                    net = driver[1]
                    continue
                name = driver[1]
                cell, connections = self.instances[name]
                if name in self.root_domains:
                    domain, root = self.root_domains[name], name
                    break
                if self.cells[cell]["gate"]:
                    gate = gate_instance(name)
                    if gate is None:
                        raise NetlistError(f"clock passes clock gate {name}, which is no functional gate (u_gate_*)")
                    test_enable = connections.get("SCE", [])
                    if "SCE" in self.cells[cell]["pins"] and (not test_enable or self.constant(test_enable[0]) == "1'b0"):
                        raise NetlistError(f"functional gate {name} has its test enable tied low")
                    gates.append(gate)
                    net = connections[clock_pins(self.cells, cell)[0]][0]
                    continue
                buffer = is_buffer(self.cells, cell)
                if buffer is None:
                    raise NetlistError(f"clock passes {cell} {name}, which is neither a buffer, an inverter, "
                                       f"a functional gate nor a clock root")
                net = connections[buffer[0]][0]
        except NetlistError as error:
            for visited, _ in seen:
                self.cache[visited] = error
            raise
        for visited, count in seen:
            self.cache[visited] = (domain, root, gates[count:])
        return domain, root, gates


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--reasons", action="append", required=True,
                        help="roots and reasons for ungated flops; may be given more than once")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files for pin directions and cell functions (default: the kit's)")
    parser.add_argument("--table", required=True, help="TSV to write, one row per clock pin")
    parser.add_argument("--show", type=int, default=20, help="failures to print per kind")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = args.liberty or [
        f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        f"{pdk}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    ]

    try:
        cells = {}
        for path in liberty:
            read_liberty(path, cells)
        roots, reasons = read_reasons(args.reasons)
        module = read_netlist(args.netlist)
        unknown = sorted({cell for cell, _, _, _ in module.instances if cell not in cells})
        if unknown:
            raise NetlistError(f"cells not in the Liberty files: {' '.join(unknown[:10])}")
        for cell, name, connections, line in module.instances:
            for pin in connections:
                if pin not in cells[cell]["pins"]:
                    raise NetlistError(f"line {line}: {cell} has no pin {pin} ({name})")
        tracer = Tracer(module, cells, roots)
    except (NetlistError, OSError) as error:
        print(f"GATE LIST FAIL {error}")
        return 1

    rows = []
    failures = defaultdict(list)
    used_reasons = defaultdict(int)
    for cell, name, connections, line in module.instances:
        flop = FLOP_CELL.match(cell) is not None
        macro = not cell.startswith("sky130_fd_sc_hd__") and bool(clock_pins(cells, cell))
        if not flop and not macro:
            continue
        pins = clock_pins(cells, cell)
        if flop and not pins:
            failures["untraceable"].append(f"{name}: {cell} has no clock pin in the Liberty files")
            continue
        for pin in pins:
            label = name if flop else f"{name}/{pin}"
            bits = connections.get(pin, [])
            if not bits:
                failures["untraceable"].append(f"{label}: clock pin not connected")
                continue
            if macro and tracer.constant(bits[0]) is not None:
                rows.append((label, cell, "-", "tied", f"macro clock pin tied to {tracer.constant(bits[0])}", flop))
                continue
            try:
                domain, root, gates = tracer.trace(bits[0])
            except NetlistError as error:
                kind = "passes" if "passes" in str(error) or "tied low" in str(error) else "untraceable"
                failures[kind].append(f"{label}: {error}")
                continue
            if gates:
                rows.append((label, cell, domain, gates[0], "", flop))
                continue
            reason = None
            register = register_name(name) if flop else label
            for category, pattern, text, where in reasons:
                if glob_match(pattern, register):
                    reason = f"{category}: {text}"
                    used_reasons[where] += 1
                    break
            if reason is None:
                failures["no reason"].append(f"{label} ({domain})")
                reason = ""
            rows.append((label, cell, domain, "ungated", reason, flop))

    with open(args.table, "w") as handle:
        handle.write("# generated by flow/gate_list.py from " + args.netlist + "\n")
        handle.write("pin\tcell\tdomain\tgate\treason\n")
        for label, cell, domain, gate, reason, flop in rows:
            handle.write(f"{label}\t{cell}\t{domain}\t{gate}\t{reason}\n")

    # Per domain
    print(f"{'domain':<10} {'flops':>7} {'gated':>7} {'share':>7}")
    domains = sorted({row[2] for row in rows if row[5]})
    for domain in domains:
        flops = [row for row in rows if row[5] and row[2] == domain]
        gated = [row for row in flops if row[3] != "ungated"]
        print(f"{domain:<10} {len(flops):>7} {len(gated):>7} {100.0 * len(gated) / len(flops):>6.1f}%")
    flops = [row for row in rows if row[5]]
    gated = [row for row in flops if row[3] != "ungated"]
    if flops:
        print(f"{'all':<10} {len(flops):>7} {len(gated):>7} {100.0 * len(gated) / len(flops):>6.1f}%")
    macro_pins = [row for row in rows if not row[5]]
    print(f"macro clock pins: {len(macro_pins)}, gated {sum(row[3] not in ('ungated', 'tied') for row in macro_pins)}, "
          f"tied {sum(row[3] == 'tied' for row in macro_pins)}")
    gates = defaultdict(int)
    for row in rows:
        if row[3] not in ("ungated", "tied"):
            gates[row[3]] += 1
    print(f"functional gates: {len(gates)}")
    for gate in sorted(gates):
        print(f"  {gate:<50} {gates[gate]:>6} clock pins")

    # Ungated by category
    categories = defaultdict(int)
    for row in rows:
        if row[3] == "ungated" and row[4]:
            categories[row[4].split(":")[0]] += 1
    for category in sorted(categories):
        print(f"ungated, {category:<22} {categories[category]:>6}")
    for category, pattern, text, where in reasons:
        if used_reasons[where] == 0:
            print(f"note: reason at {where} ({pattern}) matches no ungated flop")
    print(f"table: {args.table}, {len(rows)} rows")

    if not flops:
        failures["untraceable"].append("no flop in the netlist")
    for kind in ("untraceable", "passes", "no reason"):
        items = failures[kind]
        if not items:
            continue
        print(f"{kind}: {len(items)}")
        for item in items[:args.show]:
            print(f"  {item}")
        if len(items) > args.show:
            print(f"  ... {len(items) - args.show} more in the count above")
    if any(failures.values()):
        print("GATE LIST FAIL " + ", ".join(f"{len(v)} {k}" for k, v in failures.items() if v))
        return 1
    print("GATE LIST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
