#!/usr/bin/env python3
"""Write the bench's reset tree model from the top's flattened netlist (Yosys JSON)."""

import argparse
import json
import sys
from collections import deque

SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
RESET_FLOPS = {"$adff": "ARST", "$adffe": "ARST", "$aldff": "ALOAD", "$aldffe": "ALOAD"}
UNSUPPORTED = {"$dffsr", "$dffsre", "$adlatch", "$dlatch", "$dlatchsr", "$sr"}
DRIVER_PREFIX = "$driver$"


def bits_of(connection):
    return [bit for bit in connection if isinstance(bit, int)]


def is_flop(cell):
    return cell["type"] in SYNC_FLOPS or cell["type"] in RESET_FLOPS


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.sinks = {}
        self.drivers = {}
        self.ports = {name: bits_of(port["bits"]) for name, port in module["ports"].items()}
        self.output_bits = {bit for name, port in module["ports"].items() if port["direction"] == "output"
                            for bit in bits_of(port["bits"])}
        self.memory_reads = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in self.ports[name]:
                    self.drivers[bit] = ("port", name)
        for name, cell in self.cells.items():
            if cell["type"] in UNSUPPORTED:
                continue
            directions = cell.get("port_directions", {})
            for pin, connection in cell["connections"].items():
                if pin not in directions:
                    sys.exit(f"reset_tree: cell {name} ({cell['type']}) gives no direction for pin {pin}")
                for bit in bits_of(connection):
                    if directions[pin] == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.sinks.setdefault(bit, []).append((name, pin))
            if cell["type"] == "$memrd_v2":
                self.memory_reads.setdefault(cell["parameters"]["MEMID"], []).append(name)

    def pins(self, name, output):
        cell = self.cells[name]
        return [bit for pin, connection in cell["connections"].items()
                if (cell["port_directions"][pin] == "output") == output for bit in bits_of(connection)]

    def reset_pin(self, name):
        return RESET_FLOPS.get(self.cells[name]["type"])

    # Every bit that a change of the given bits can reach through logic, flops and memories. Clock
    # pins are not followed.
    def fan_out(self, start):
        seen = set(start)
        queue = deque(start)
        while queue:
            for name, pin in self.sinks.get(queue.popleft(), []):
                cell = self.cells[name]
                if pin == "CLK":
                    continue
                if cell["type"] == "$memwr_v2":
                    targets = [bit for read in self.memory_reads.get(cell["parameters"]["MEMID"], [])
                               for bit in bits_of(self.cells[read]["connections"]["DATA"])]
                else:
                    targets = self.pins(name, output=True)
                for bit in targets:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append(bit)
        return seen

    # The bits that the pin changes at once: through logic, and through the asynchronous pins of
    # flops that the skip test leaves in
    def at_once(self, start, skip):
        seen = set(start)
        queue = deque(start)
        while queue:
            for name, pin in self.sinks.get(queue.popleft(), []):
                cell = self.cells[name]
                if cell["type"].startswith("$mem"):
                    continue
                if is_flop(cell) and (pin != self.reset_pin(name) or skip(name)):
                    continue
                for bit in self.pins(name, output=True):
                    if bit not in seen:
                        seen.add(bit)
                        queue.append(bit)
        return seen

    # The input ports behind a clock pin, through logic and clock gates
    def clock_ports(self, bit, cache):
        if bit not in cache:
            ports = set()
            seen = {bit}
            queue = deque([bit])
            while queue:
                driver = self.drivers.get(queue.popleft())
                if driver is None:
                    continue
                if driver[0] == "port":
                    ports.add(driver[1])
                    continue
                cell = self.cells[driver[0]]
                if is_flop(cell) or cell["type"].startswith("$mem"):
                    continue
                for source in self.pins(driver[0], output=False):
                    if source not in seen:
                        seen.add(source)
                        queue.append(source)
            cache[bit] = ports
        return cache[bit]

    # Whether the flop's output reaches, through logic alone, a flop that the reset leaves alone,
    # a memory write or an output port
    def feeds_live_logic(self, name, cleared):
        start = bits_of(self.cells[name]["connections"]["Q"])
        seen = set(start)
        queue = deque(start)
        while queue:
            bit = queue.popleft()
            if bit in self.output_bits:
                return True
            for sink, _ in self.sinks.get(bit, []):
                cell = self.cells[sink]
                if is_flop(cell):
                    if sink not in cleared:
                        return True
                    continue
                if cell["type"] == "$memwr_v2":
                    return True
                for target in self.pins(sink, output=True):
                    if target not in seen:
                        seen.add(target)
                        queue.append(target)
        return False


# A public name of the bit, preferring the flop's own scope
def bit_name(module, bit, scope):
    best = None
    for name, net in module["netnames"].items():
        if net.get("hide_name") or bit not in net["bits"]:
            continue
        prefix = name.rsplit(".", 1)[0] if "." in name else ""
        score = (prefix != "" and scope.startswith(prefix), len(prefix), -len(net["bits"]))
        if best is None or score > best[0]:
            index = net["bits"].index(bit)
            offset = net.get("offset", 0)
            position = offset + len(net["bits"]) - 1 - index if net.get("upto") else offset + index
            best = (score, name if len(net["bits"]) == 1 else f"{name}[{position}]")
    return None if best is None else best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of the top after proc and flatten")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True, help="reset pin whose assertion is modelled")
    parser.add_argument("--reset-active", choices=("low", "high"), default="low")
    parser.add_argument("--clock", required=True, help="clock pin of the flops that are modelled")
    parser.add_argument("--instance", required=True, help="the top's instance in the bench")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"reset_tree: no module {args.top} in {args.netlist}")
    module = modules[args.top]
    netlist = Netlist(module)
    for pin in (args.reset, args.clock):
        if pin not in netlist.ports:
            sys.exit(f"reset_tree: {args.top} has no pin {pin}")

    # Flops whose asynchronous reset or load the reset pin reaches, by any path
    reached = netlist.fan_out(netlist.ports[args.reset])
    cleared = {name for name, cell in netlist.cells.items() if netlist.reset_pin(name)
               and any(bit in reached for bit in bits_of(cell["connections"][netlist.reset_pin(name)]))}
    for name, cell in netlist.cells.items():
        if cell["type"] in UNSUPPORTED and any(
                bit in reached for pin, connection in cell["connections"].items()
                if cell["port_directions"].get(pin) != "output" for bit in bits_of(connection)):
            sys.exit(f"reset_tree: {name} ({cell['type']}) is reached by {args.reset} and cannot be modelled")

    cache = {}

    def on_clock(name):
        return any(args.clock in netlist.clock_ports(bit, cache)
                   for bit in bits_of(netlist.cells[name]["connections"]["CLK"]))

    def variable_of(name):
        if not name.startswith(DRIVER_PREFIX):
            sys.exit(f"reset_tree: cannot name the variable of flop {name}")
        variable = name[len(DRIVER_PREFIX):]
        net = module["netnames"].get(variable)
        if net is None or net["bits"] != netlist.cells[name]["connections"]["Q"]:
            sys.exit(f"reset_tree: flop {name} drives only part of {variable}")
        return variable

    # Cleared: flops on the clock pin that the reset clears through their own asynchronous pin and
    # that feed logic outside the set. The reset synchronizers feed only reset pins and stay out.
    leaves = []
    for name in sorted(cleared):
        cell = netlist.cells[name]
        if not on_clock(name) or not netlist.feeds_live_logic(name, cleared):
            continue
        variable = variable_of(name)
        width = len(cell["connections"]["Q"])
        pin = netlist.reset_pin(name)
        control = bits_of(cell["connections"][pin])
        if len(control) != 1:
            sys.exit(f"reset_tree: flop {name} has {len(control)} bits of {pin}")
        if pin == "ALOAD":
            load = cell["connections"]["AD"]
            if any(isinstance(bit, int) for bit in load):
                sys.exit(f"reset_tree: flop {name} loads a value that is not constant")
            value = "".join(bit if bit in ("0", "1") else "x" for bit in reversed(load))
        else:
            value = cell["parameters"]["ARST_VALUE"][-width:]
        active_high = int(cell["parameters"].get(f"{pin}_POLARITY", "1"), 2) & 1 == 1
        watch = bit_name(module, control[0], variable.rsplit(".", 1)[0])
        if watch is None:
            sys.exit(f"reset_tree: no name for the {pin} of flop {name}")
        leaves.append((variable, width, value, watch, active_high))

    # Sampling: flops on the clock pin outside the cleared set whose data the reset changes at once,
    # through logic and the other domains' asynchronous clears, and that feed live logic. A late one
    # takes that change an edge later.
    changed = netlist.at_once(netlist.ports[args.reset], skip=on_clock)
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if not is_flop(cell) or name in cleared or not on_clock(name):
            continue
        data = [bit for pin in ("D", "EN", "SRST") for bit in bits_of(cell["connections"].get(pin, []))]
        if not any(bit in changed for bit in data) or not netlist.feeds_live_logic(name, cleared):
            continue
        leaves.append((variable_of(name), len(cell["connections"]["Q"]), None, args.reset,
                       args.reset_active == "high"))

    lines = [
        f"// Core-clock flops that {args.reset} clears through an asynchronous pin, then those that",
        "// sample its change at once, each feeding live logic",
        f"localparam int TREE_LEAVES = {len(leaves)};",
        "",
        "string tree_names [TREE_LEAVES > 0 ? TREE_LEAVES : 1] = '{"
        + (", ".join(f'"{variable}"' for variable, *_ in leaves) or '""') + "};",
        "",
    ]
    for index, (variable, width, value, watch, active_high) in enumerate(leaves):
        target = f"{args.instance}.{variable}"
        settle = [f"    tree_value_{index} = {width}'b{value};", "    #(tree_hold);"] if value else []
        lines += [
            f"logic [{width - 1}:0] tree_value_{index};",
            "",
            f"always @({'posedge' if active_high else 'negedge'} {args.instance}.{watch}) begin",
            f"  if (tree_late[{index}]) begin",
            f"    tree_value_{index} = {target};",
            f"    force {target} = tree_value_{index};",
            "    tree_held++;",
            "    #(tree_skew);",
            *settle,
            f"    release {target};",
            "  end",
            "end",
            "",
        ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    print(f"reset tree: {len(leaves)} core-clock variables")
    for variable, width, value, watch, active_high in leaves:
        how = f"cleared to {value} by {watch}" if value else f"sampling {watch} at once"
        print(f"  {variable} ({width} bits), {how}, active {'high' if active_high else 'low'}")


if __name__ == "__main__":
    main()
