#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind, with flop counts per unit and clock and the supply step when
the clock gates open."""

import argparse
import collections
import json
import math
import pathlib
import re
import statistics
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CLOCKS = ["core_clk", "fs_clk", "hclk"]
TOLERANCE_MW = 0.005

# Rows of the table, in order
BANKS = [f"u_bank_{slot}_{bank}" for slot in range(3) for bank in range(4)]
ROWS = (["ingest", "accumulator"]
        + [name for bank in BANKS for name in (bank, f"{bank} macro")]
        + ["readout", "u_cordic_0", "u_cordic_1", "u_cordic_2", "unwrapper head", "candidate array",
           "unwrapper tail and reference line", "output", "AHB bridge", "register file",
           "clock controllers and reset synchronizers", "port buffers", "clock tree", "spare cells",
           "unloaded cells", "fill, decap, tap and diodes"])

HIERARCHY = {
    "u_ingest": "ingest",
    "u_accum": "accumulator",
    "u_readout": "readout",
    "u_cordic_0": "u_cordic_0",
    "u_cordic_1": "u_cordic_1",
    "u_cordic_2": "u_cordic_2",
    "u_out": "output",
    "u_ahb": "AHB bridge",
    "u_regs": "register file",
    "u_occ_core": "clock controllers and reset synchronizers",
    "u_occ_fs": "clock controllers and reset synchronizers",
    "u_tmux_h": "clock controllers and reset synchronizers",
    "u_rst_core": "clock controllers and reset synchronizers",
    "u_rst_core_h": "clock controllers and reset synchronizers",
    "u_rst_fifo_core": "clock controllers and reset synchronizers",
    "u_rst_fifo_fs": "clock controllers and reset synchronizers",
    **{bank: bank for bank in BANKS},
}

# Unwrapper registers and gates by stage (dml_unwrap.sv)
UNWRAP_HEAD = re.compile(r"(head_|arrival_|turn|amplitude_|amp_low_|part|low_sum|high_sum|distance|base"
                         r"|u_gate_(head_config|arrival|scale|distance)\.)")
UNWRAP_TAIL = re.compile(r"(reference_line|valid_line|first_line|last_line|busy|tail_|near_distance"
                         r"|resid_high|out_word|reference_group\[[0-9]+\]\.u_gate_reference\.|u_gate_tail(_config)?\.)")
CANDIDATE = re.compile(r"cand\[([0-9]+)\]\.")

# Ports that stand for a unit when logic drives them or is driven by them alone
PORTS = [
    (re.compile(r"(fs_data|fs_tag|fs_valid|fs_ready)\b"), "ingest"),
    (re.compile(r"(out_data|out_valid|out_ready)\b"), "output"),
    (re.compile(r"(haddr|hwdata|hrdata|hsize|htrans|hsel|hwrite|hready|hreadyout|hresp|hresetn)\b"),
     "AHB bridge"),
    (re.compile(r"(core_rst_n|fs_rst_n)\b"), "clock controllers and reset synchronizers"),
]

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_[0-9]+$")
CLOCK_NAME = re.compile(r"(clkbuf|clkinv|clknet)")

# Cells that the clock tree stage adds, by their names (flow/cts.tcl)
GATE = re.compile(r"(.*\.u_gate_[^.]*\.u_cell)(?:_copy_([0-9]+))?$")
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_[0-9]+$")
LEAF_BUFFER = re.compile(r"core_leaf_[0-9]+$")
TREE_BUFFER = re.compile(r"core_(trunk|tap)_[0-9_]+(_buffer)?$")
HOLD_BACK = re.compile(r"(.+)_hold_back$")
PORT_BUFFER = re.compile(r"(.+)_port_buffer$")
CLOCK_PORTS = {"core_clk", "fs_clk", "hclk", "scan_clk"}
# Pins that select or enable a clock rather than carry it
CLOCK_CONTROL_PINS = {"S", "GATE", "SCE", "DE", "TE"}

# Toggles a second and share of time high of each pin in the workload, as the run annotates them
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


# Run folder
def read_figures(run):
    path = run / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path}: no figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def read_clock_log(run):
    path = run / "power" / "clocks.log"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    groups = {}
    clocks = {}
    finished = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("sequential", "clock"):
            if groups.get(fields[2], fields[1]) != fields[1]:
                raise Failure(f"{path}:{number}: {fields[2]} is in two groups")
            groups[fields[2]] = fields[1]
        elif len(fields) == 4 and fields[0] == "CLOCK":
            try:
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable line: {line}")
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Failure(f"{path}:{number}: unreadable line: {line}")
    if not finished:
        raise Failure(f"{path}: the script did not finish")
    for clock in CLOCKS:
        if clock not in clocks:
            raise Failure(f"{path}: no CLOCK line for {clock}")
    return groups, clocks


def read_instances(run):
    path = run / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}:1: the header is not '{header}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: unreadable line: {line}")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path}:{number}: a power is not a number: {line}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise Failure(f"{path}:{number}: the total is not the sum of its parts: {line}")
        if fields[0] in instances:
            raise Failure(f"{path}:{number}: {fields[0]} appears twice")
        instances[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    activity = {}
    for line in lines:
        match = ACTIVITY.match(line)
        if match:
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no pin activity")
    return activity


def nominal_voltage(path):
    try:
        match = re.search(r"\bnom_voltage\s*:\s*([0-9.]+)", pathlib.Path(path).read_text())
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if not match or not float(match.group(1)) > 0:
        raise Failure(f"{path}: no nom_voltage")
    return float(match.group(1))


def liberty_pins(paths):
    directions = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise Failure(f"{path}: {error}")
        cell = None
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([\w]+)(?:\[[0-9:]+\])?"?\s*\)'
                                 r'|\bdirection\s*:\s*"?(\w+)', text):
            if match.group(1):
                cell = match.group(1)
                directions.setdefault(cell, {})
                pin = None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                directions[cell].setdefault(pin, match.group(3))
    if not directions:
        raise Failure(f"no cells in {', '.join(map(str, paths))}")
    return directions


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[[0-9]+\])?)|([0-9]+'[bdh][0-9a-fA-FxXzZ]+|[0-9]+)|(\S)")


def read_netlist(path, directions):
    """Returns {instance: (cell, {pin: [nets]})} and the port directions."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        tokens = [(escaped or name or constant or other).replace(" ", "")
                  for escaped, name, constant, other in TOKEN.findall(statement)]
        if not tokens or tokens[0] in ("module", "endmodule", "wire"):
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = 1
            if tokens[1] == "[":
                width = abs(int(tokens[2]) - int(tokens[4])) + 1
                base = min(int(tokens[2]), int(tokens[4]))
                names = [f"{name}[{base + bit}]" for name in tokens[6:] if name != "," for bit in range(width)]
            else:
                names = [name for name in tokens[1:] if name != ","]
            for name in names:
                ports[name] = tokens[0]
            continue
        if tokens[0] == "assign":
            raise Failure(f"{path}: assign statements are not read")
        if len(tokens) < 4 or tokens[2] != "(":
            raise Failure(f"{path}: unreadable statement: {' '.join(tokens[:8])}")
        cell, name = tokens[0], tokens[1]
        if cell not in directions:
            raise Failure(f"{path}: {name} is a {cell}, which no Liberty file holds")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 2
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(token)
                position += 1
            pins[pin] = nets
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, ports


# Units
def unit_by_name(name, cell, kind, macro_cells):
    if PHYSICAL.match(cell):
        return "fill, decap, tap and diodes"
    if name.startswith("spare_"):
        return "spare cells"
    if HOLD_BACK.match(name) or LEAF_BUFFER.match(name) or TREE_BUFFER.match(name):
        return "clock tree"
    if GATE.match(name) and not GATE_CELL.match(cell):
        raise Failure(f"{name}: named as a clock gate, but is a {cell}")
    port_buffer = PORT_BUFFER.match(name)
    if port_buffer:
        return "clock tree" if port_buffer.group(1) in CLOCK_PORTS else "port buffers"
    top = name.split(".", 1)[0]
    if cell in macro_cells:
        if top not in BANKS:
            raise Failure(f"{name}: a macro outside the bank slices")
        return f"{top} macro"
    if "." in name:
        if top == "u_unwrap":
            rest = name.split(".", 1)[1]
            candidate = CANDIDATE.match(rest)
            if candidate:
                return f"candidate {int(candidate.group(1))}"
            if UNWRAP_TAIL.match(rest):
                return "unwrapper tail and reference line"
            if UNWRAP_HEAD.match(rest):
                return "unwrapper head"
            raise Failure(f"{name}: no stage of the unwrapper is known for it")
        if top not in HIERARCHY:
            raise Failure(f"{name}: no unit is known for {top}")
        return HIERARCHY[top]
    if kind == "clock" or CLOCK_NAME.match(name):
        return "clock tree"
    return None


def port_unit(port):
    for pattern, unit in PORTS:
        if pattern.match(port):
            return unit
    return None


def row_of(unit):
    return "candidate array" if unit.startswith("candidate ") else unit


def assign_units(power, kinds, netlist, ports, directions, macro_cells):
    units = {}
    for name, (cell, *_) in power.items():
        units[name] = unit_by_name(name, cell, kinds.get(name), macro_cells)
    free = [name for name, unit in units.items() if unit is None]

    # Drivers and loads of each net
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise Failure(f"{name}: {cell} has no pin {pin} in Liberty")
            for net in nets:
                (drivers if direction == "output" else loads)[net].append((name, pin))
    for port, direction in ports.items():
        (drivers if direction == "input" else loads)[port].append((None, port))

    def outputs(name):
        cell, pins = netlist[name]
        return [net for pin, nets in pins.items() if directions[cell][pin] == "output" for net in nets]

    def inputs(name):
        cell, pins = netlist[name]
        return [net for pin, nets in pins.items() if directions[cell][pin] != "output" for net in nets]

    # A port buffer reaches its port directly or through the buffers that hold repair put before it
    def on_port(name, port):
        for pin, forward in (("A", False), ("X", True)):
            nets = list(netlist[name][1].get(pin, []))
            for _ in range(8):
                if port in nets:
                    return True
                nets = [net for other, _ in (loads if forward else drivers).get(nets[0] if nets else None, [])
                        if other is not None and set(netlist[other][1]) == {"A", "X"}
                        for net in netlist[other][1]["X" if forward else "A"]]
        return False

    # Cells that the clock tree stage adds must be where their names put them
    buffer_ports = {re.sub(r"[][]", "_", port): port for port in ports}
    for name in units:
        if name not in netlist:
            continue
        cell, pins = netlist[name]
        gate = GATE.match(name)
        if gate and gate.group(2) and gate.group(1) not in netlist:
            raise Failure(f"{name}: a copy of the clock gate {gate.group(1)}, which the netlist lacks")
        held = HOLD_BACK.match(name)
        if held:
            held_pins = [pin for pin, nets in netlist.get(held.group(1), (None, {}))[1].items()
                         if pin == "CLK" and set(nets) & set(pins.get("X", []))]
            if not held_pins:
                raise Failure(f"{name}: does not drive the clock pin of {held.group(1)}")
        if (gate or held or LEAF_BUFFER.match(name)) and kinds.get(name) != "clock":
            raise Failure(f"{name}: a cell of the clock tree by its name, but the run found no clock on it")
        port_buffer = PORT_BUFFER.match(name)
        if port_buffer and not on_port(name, buffer_ports.get(port_buffer.group(1))):
            raise Failure(f"{name}: a port buffer on no port of the block")

    def stand_in(name, unit):
        # A port buffer votes for its port's unit, or for its own row on a test pin, and fill and decap
        # for none
        if PORT_BUFFER.match(name) and unit == "port buffers":
            return port_unit(buffer_ports[PORT_BUFFER.match(name).group(1)]) or unit
        return None if unit == "fill, decap, tap and diodes" else unit

    def vote(candidates):
        counts = collections.Counter(unit for unit in candidates if unit is not None)
        if not counts:
            return None
        best = max(counts.values())
        return min((unit for unit, count in counts.items() if count == best), key=row_order)

    # Logic and inserted buffers take the unit of what they drive, else of what drives them
    for name in free:
        if name not in netlist:
            raise Failure(f"{name}: not in the netlist, so no unit can be found for it")
    settled = {}
    for start in free:
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in settled:
                continue
            pending = [load for net in outputs(name) for load, _ in loads[net]
                       if load is not None and units.get(load) is None and load not in settled]
            if not expanded and pending:
                if name in visiting:
                    raise Failure(f"{name}: a loop through logic that belongs to no unit")
                visiting.add(name)
                stack.append((name, True))
                stack.extend((load, False) for load in pending)
                continue
            if pending:
                raise Failure(f"{name}: a loop through logic that belongs to no unit")
            votes = []
            if not any(loads[net] for net in outputs(name)):
                votes.append("unloaded cells")
            for net in outputs(name):
                for load, pin in loads[net]:
                    if load is None:
                        votes.append(port_unit(pin))
                    else:
                        votes.append(stand_in(load, units[load] or settled[load]))
            settled[name] = vote(votes) or ""
    for _ in range(len(free)):
        changed = False
        for name in free:
            if settled[name]:
                continue
            votes = []
            for net in inputs(name):
                for driver, pin in drivers[net]:
                    votes.append(port_unit(pin) if driver is None
                                 else stand_in(driver, units[driver] or settled[driver] or None))
            unit = vote(votes)
            if unit:
                settled[name] = unit
                changed = True
        if not changed:
            break
    for name in free:
        if not settled[name]:
            raise Failure(f"{name}: drives and is driven by nothing that belongs to a unit")
        units[name] = settled[name]
    return units, drivers, loads


def row_order(unit):
    row = row_of(unit)
    index = ROWS.index(row) if row in ROWS else len(ROWS)
    return (index, unit)


# Clocks
def clock_roots(nets, netlist, drivers, directions, kinds, name):
    roots = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver, pin in drivers.get(net, []):
            if driver is None:
                roots.add(pin)
                continue
            if kinds.get(driver) == "sequential":
                raise Failure(f"{name}: its clock comes from the register {driver}")
            driver_cell, driver_pins = netlist[driver]
            for input_pin, input_nets in driver_pins.items():
                if directions[driver_cell][input_pin] != "output" and input_pin not in CLOCK_CONTROL_PINS:
                    stack.extend(input_nets)
    functional = sorted(roots & set(CLOCKS))
    if len(functional) > 1:
        raise Failure(f"{name}: clocked by {' and '.join(functional)}")
    return functional[0] if functional else "none"


# Supply step
def supply_step(power, kinds, units, netlist, drivers, loads, kind_of, gates, duty, gate_clocks, flop_clocks,
                flop_cycles, macro_clocks, energy, added, cycles, frequency):
    """Each share's power with every functional gate closed and no data moving, and with every gate open on
    every cycle of its clock and the data moving as in the workload's open cycles, in mW."""
    behind = {}

    def gate_above(net):
        if net not in behind:
            found = None
            for driver, _ in drivers.get(net, []):
                if driver is None:
                    continue
                if GATE.match(driver):
                    found = driver
                elif kinds.get(driver) == "clock" and netlist[driver][1].get("A"):
                    found = gate_above(netlist[driver][1]["A"][0])
            behind[net] = found
        return behind[net]

    labels = [("clock tree above the gates", "clock"), ("clock tree behind the gates", "clock"),
              ("clock gates", "clock"), ("register clock pins", "sequential"), ("register data", "sequential"),
              ("logic", "combinational"), ("macro clk0", "macro"), ("macro allowance", "macro"),
              ("leakage", "leakage")]
    shares = {label: [group, 0.0, 0.0, 0.0] for label, group in labels}

    def add(label, idle, full, workload):
        shares[label][1] += idle * 1e3
        shares[label][2] += full * 1e3
        shares[label][3] += workload * 1e3

    def scaled(value, passed, rate):
        # Power of a part that works only on the cycles it is clocked, on every cycle of its clock
        return value * rate / passed if rate and passed > 0.01 * rate else value

    # Logic works when the unit's registers are clocked
    unit_duty = collections.defaultdict(list)
    for name, clock in flop_clocks.items():
        if frequency(clock):
            unit_duty[units[name]].append(min(1.0, flop_cycles[name] / frequency(clock)))
    unit_duty = {unit: statistics.mean(values) for unit, values in unit_duty.items()}

    # A gate's internal energy a cycle grows with the share of cycles it passes; its switching is its
    # output net's, taken per sink for gates that stayed closed
    points = [(duty[name], power[name][1] / cycles(name, "CLK")) for name in gates if cycles(name, "CLK") > 0]
    slope = 0.0
    if len({point[0] for point in points}) > 1:
        mean_duty = statistics.mean(point[0] for point in points)
        mean_energy = statistics.mean(point[1] for point in points)
        slope = (sum((point[0] - mean_duty) * (point[1] - mean_energy) for point in points)
                 / sum((point[0] - mean_duty) ** 2 for point in points))

    def sinks(name):
        return max(1, sum(len(loads.get(net, [])) for net in netlist[name][1]["GCLK"]))

    per_sink = [power[name][2] / (duty[name] * cycles(name, "CLK")) / sinks(name) for name in gates
                if duty[name] > 0.01]
    per_sink = statistics.median(per_sink) if per_sink else 0.0

    for name, (cell, internal, switching, leakage) in power.items():
        add("leakage", leakage, leakage, leakage)
        kind = kind_of(name, cell)
        if kind == "macro":
            rate = frequency(macro_clocks[name])
            if gate_above(netlist[name][1]["clk0"][0]):
                add("macro clk0", 0.0, scaled(internal + switching, cycles(name, "clk0"), rate),
                    internal + switching)
            else:
                add("macro clk0", internal + switching, internal + switching, internal + switching)
            add("macro allowance", added[cell] / 1e3, added[cell] / 1e3, added[cell] / 1e3)
        elif name in duty:
            rate = frequency(gate_clocks[name])
            passed = cycles(name, "CLK")
            per_cycle = internal / passed if passed else 0.0
            idle_internal = max(0.0, per_cycle - slope * duty[name]) * rate
            full_internal = (per_cycle + slope * (1 - duty[name])) * rate
            if duty[name] > 0.01:
                full_switching = switching / (duty[name] * passed) * rate
            else:
                full_switching = per_sink * sinks(name) * rate
            add("clock gates", idle_internal, full_internal + full_switching, internal + switching)
        elif name in flop_clocks:
            rate = frequency(flop_clocks[name])
            passed = flop_cycles[name]
            pins = energy[cell] * 1e-15 * passed if cell in energy else 0.0
            data = internal + switching - pins
            if gate_above(netlist[name][1]["CLK"][0]):
                add("register clock pins", 0.0, energy[cell] * 1e-15 * rate if cell in energy else 0.0, pins)
                add("register data", 0.0, scaled(data, passed, rate), data)
            else:
                add("register clock pins", pins, pins, pins)
                add("register data", 0.0, data, data)
        elif kind == "clock":
            input_net = netlist[name][1].get("A", [None])[0] if name in netlist else None
            gate = gate_above(input_net) if input_net else None
            if gate:
                add("clock tree behind the gates", 0.0, scaled(internal + switching, duty[gate], 1.0),
                    internal + switching)
            else:
                add("clock tree above the gates", internal + switching, internal + switching,
                    internal + switching)
        else:
            unit_rate = unit_duty.get(units[name])
            full = scaled(internal + switching, unit_rate, 1.0) if unit_rate else internal + switching
            add("logic", 0.0, full, internal + switching)
    return {label: tuple(values) for label, values in shares.items()}


# Tables
def milliwatts(value):
    return f"{round(value, 2) + 0.0:.2f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run folder")
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff" / "bagley_dml.limits.toml",
                        help="the sign-off limits with power.macro_mw")
    parser.add_argument("--liberty", action="append", type=pathlib.Path, required=True,
                        help="Liberty files for pin directions (the corner's cells; the run's macro view is added)")
    args = parser.parse_args()

    figures = read_figures(args.run)
    kinds, clocks = read_clock_log(args.run)
    power = read_instances(args.run)
    activity = read_activity(args.run)
    try:
        limits = tomllib.loads(args.limits.read_text())
        added = {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{args.limits}: no power.macro_mw ({error})")
    macro_cells = set(added)

    libraries = list(args.liberty) + sorted((args.run / "power").glob("macro*.lib"))
    directions = liberty_pins(libraries)
    supply = nominal_voltage(args.liberty[0])
    netlist, ports = read_netlist(args.run / "layout" / "final.v", directions)

    # Kind of each instance, as the run grouped them
    def kind_of(name, cell):
        if cell in macro_cells:
            return "macro"
        return kinds.get(name, "combinational")

    units, drivers, loads = assign_units(power, kinds, netlist, ports, directions, macro_cells)
    gates = sorted(name for name in power if GATE.match(name))

    # Sums by unit and kind
    columns = ["clock", "clock gates", "sequential internal", "sequential switching", "combinational", "macro",
               "leakage"]
    sums = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    by_kind = collections.defaultdict(float)
    by_part = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage) in power.items():
        kind = kind_of(name, cell)
        row = sums[units[name]]
        internal, switching, leakage = internal * 1e3, switching * 1e3, leakage * 1e3
        if kind == "sequential":
            row["sequential internal"] += internal
            row["sequential switching"] += switching
        elif GATE.match(name):
            row["clock gates"] += internal + switching
        else:
            row[kind] += internal + switching
        row["leakage"] += leakage
        by_kind[kind] += internal + switching + leakage
        by_part["internal"] += internal
        by_part["switching"] += switching
        by_part["leakage"] += leakage
        if cell in macro_cells:
            row["macro"] += added[cell]
            by_kind["macro"] += added[cell]

    # Flops per unit and clock
    flops = collections.defaultdict(collections.Counter)
    flop_clocks = {}
    for name, kind in kinds.items():
        if kind != "sequential" or name not in power:
            if kind == "sequential" and name not in power:
                raise Failure(f"{name}: a register of the clock log is not in the power table")
            continue
        if power[name][0] in macro_cells:
            continue
        if name not in netlist:
            raise Failure(f"{name}: a register is not in the netlist")
        cell, pins = netlist[name]
        if "CLK" not in pins:
            raise Failure(f"{name}: a register with no CLK pin")
        clock = clock_roots(pins["CLK"], netlist, drivers, directions, kinds, name)
        flop_clocks[name] = clock
        flops[units[name]][clock] += 1
    macros_by_clock = collections.Counter()
    macro_clocks = {}
    for name, (cell, *_) in power.items():
        if cell in macro_cells:
            pins = netlist[name][1]
            nets = [net for pin in pins if pin.startswith("clk") for net in pins[pin]]
            macro_clocks[name] = clock_roots(nets, netlist, drivers, directions, kinds, name)
            macros_by_clock[macro_clocks[name]] += 1
    gate_clocks = {name: clock_roots(netlist[name][1]["CLK"], netlist, drivers, directions, kinds, name)
                   for name in gates}

    # Checks against the run's own figures
    problems = []
    total = sum(sum(row.values()) for row in sums.values())
    expected = [("power_mw", total)]
    expected += [(f"{kind}_power_mw", by_kind[kind]) for kind in ("clock", "sequential", "combinational", "macro")]
    expected += [(f"{part}_power_mw", by_part[part]) for part in ("internal", "switching", "leakage")]
    for figure, value in expected:
        if abs(figures[figure] - value) > TOLERANCE_MW:
            problems.append(f"{figure} is {figures[figure]:.3f} in the report, the rows give {value:.3f}")
    for clock in CLOCKS:
        counted = sum(counts[clock] for counts in flops.values()) + macros_by_clock[clock]
        if counted != clocks[clock][1]:
            problems.append(f"{clock}: {counted} registers and macros traced, the run counted {clocks[clock][1]}")

    # Main table
    header = ["Unit", "Cells", "Flops", "Clock tree", "Gates", "Flop int.", "Flop sw.", "Logic", "Macro", "Leakage",
              "Total"]
    lines = []
    cells = collections.Counter(units.values())

    def rows_units(label):
        return [unit for unit in sums if row_of(unit) == label]

    def row_cells(label, members):
        values = [sum(sums[unit][column] for unit in members) for column in columns]
        count = sum(sum(flops[unit].values()) for unit in members)
        return ([label, sum(cells[unit] for unit in members), count] + [milliwatts(value) for value in values]
                + [milliwatts(sum(values))])

    for label in ROWS:
        lines.append(row_cells(label, rows_units(label)))
    extra = sorted({row_of(unit) for unit in sums} - set(ROWS))
    if extra:
        raise Failure(f"rows outside the table: {', '.join(extra)}")
    lines.append(["Total", len(units), sum(sum(counts.values()) for counts in flops.values())]
                 + [milliwatts(sum(row[column] for row in sums.values())) for column in columns]
                 + [milliwatts(total)])
    print(f"Power of {args.run} in mW")
    print()
    print(rst_table(header, lines))

    # Candidates
    candidates = [unit for unit in sums if unit.startswith("candidate ")]
    print()
    lines = [row_cells(unit, [unit]) for unit in sorted(candidates, key=lambda unit: int(unit.split()[1]))]
    if lines:
        print(rst_table(["Candidate"] + header[1:], lines))
        totals = [float(line[-1]) for line in lines]
        print(f"\n{len(lines)} candidates, {sum(totals):.2f} mW, {min(totals):.2f} to {max(totals):.2f} mW each")

    # Clock cycles a second at a pin, from the workload's toggles
    def cycles(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            raise Failure(f"{key}: no activity in the run")
        return activity[key][0] / 2

    def frequency(clock):
        return 1 / clocks[clock][0] if clock in clocks else 0.0

    # Clock energy of a flop, from flops whose output never switched
    idle = collections.defaultdict(list)
    clocked = collections.Counter()
    flop_cycles = {}
    for name, clock in flop_clocks.items():
        cell, internal, switching, _ = power[name]
        flop_cycles[name] = cycles(name, "CLK") if clock != "none" else 0.0
        if clock == "core_clk":
            clocked[cell] += 1
        if clock != "none" and switching == 0.0 and flop_cycles[name] > 0:
            idle[cell].append(internal / flop_cycles[name] * 1e15)
    energy = {cell: statistics.median(energies) for cell, energies in idle.items() if energies}
    pins_mw = {name: energy[power[name][0]] * 1e-15 * flop_cycles[name] * 1e3
               for name in flop_clocks if power[name][0] in energy}

    # Flops by clock, with the clock pins' power of the core_clk flops
    print()
    lines = []
    for label in ROWS:
        counts = collections.Counter()
        for unit in rows_units(label):
            counts.update(flops[unit])
        label_mw = sum(value for name, value in pins_mw.items()
                       if flop_clocks[name] == "core_clk" and row_of(units[name]) == label)
        if sum(counts.values()):
            lines.append([label] + [counts[clock] for clock in CLOCKS + ["none"]] + [milliwatts(label_mw)])
    core_pins_mw = sum(value for name, value in pins_mw.items() if flop_clocks[name] == "core_clk")
    lines.append(["Total"] + [sum(counts[clock] for counts in flops.values()) for clock in CLOCKS + ["none"]]
                 + [milliwatts(core_pins_mw)])
    print(rst_table(["Unit"] + CLOCKS + ["no clock", "core_clk pins"], lines))
    print("\nmacros: " + ", ".join(f"{macros_by_clock[clock]} on {clock}" for clock in CLOCKS))
    print("the run's register counts: " + ", ".join(f"{clocks[clock][1]} on {clock}" for clock in CLOCKS))
    without = sorted(cell.replace("sky130_fd_sc_hd__", "") for cell in clocked if cell not in energy)
    counted = sum(1 for name in pins_mw if flop_clocks[name] == "core_clk")
    print(f"core_clk pins: {counted} of {sum(clocked.values())} core_clk flops at their cell's idle median"
          f" and their own clock's cycles" + (f", none for {', '.join(without)}" if without else ""))

    # Clock tree by part
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name, unit in units.items():
        if unit != "clock tree":
            continue
        part = ("trunk" if name.startswith("core_trunk") else "tap trees" if name.startswith("core_tap_")
                else "leaf buffers" if LEAF_BUFFER.match(name) else "delay buffers" if HOLD_BACK.match(name)
                else "clock port buffers" if PORT_BUFFER.match(name) else "other")
        tree[part][0] += 1
        tree[part][1] += sum(power[name][1:]) * 1e3
    print("clock tree: " + ", ".join(f"{part} {count} cells {value:.2f} mW"
                                     for part, (count, value) in sorted(tree.items())))

    # Gates, their copies and the share of their clock's cycles that each passes
    duty = {}
    for name in gates:
        passed = cycles(name, "CLK")
        duty[name] = cycles(name, "GCLK") / passed if passed else 0.0
    if gates:
        gate_mw = sum(sum(power[name][1:3]) for name in gates) * 1e3
        copies = sum(1 for name in gates if GATE.match(name).group(2))
        print(f"clock gates: {len(gates) - copies} gates and {copies} copies, {gate_mw:.2f} mW, passing "
              f"{statistics.mean(duty.values()):.3f} of their clock's cycles on average")

    # Energy table
    lines = []
    for cell in sorted(clocked):
        energies = idle[cell]
        if energies:
            lines.append([cell.replace("sky130_fd_sc_hd__", ""), clocked[cell], len(energies),
                          f"{statistics.median(energies):.2f}", f"{min(energies):.2f}", f"{max(energies):.2f}"])
        else:
            lines.append([cell.replace("sky130_fd_sc_hd__", ""), clocked[cell], 0, "-", "-", "-"])
    print()
    print("Internal energy per clock cycle of core_clk flops whose output never switched, fJ")
    print()
    print(rst_table(["Cell", "On core_clk", "Idle", "Median", "Lowest", "Highest"], lines))

    # Shares
    flop_mw = sum(row["sequential internal"] + row["sequential switching"] for row in sums.values())
    macro_mw = sum(row["macro"] for row in sums.values())
    allowance_mw = sum(added[power[name][0]] for name in power if power[name][0] in macro_cells)
    all_pins_mw = sum(pins_mw.values())
    shares = [
        ("clock tree", sum(row["clock"] for row in sums.values())),
        ("clock gates", sum(row["clock gates"] for row in sums.values())),
        ("register clock pins", all_pins_mw),
        ("register data and other flop power", flop_mw - all_pins_mw),
        ("macro clk0", macro_mw - allowance_mw),
        ("macro allowance", allowance_mw),
        ("logic", sum(row["combinational"] for row in sums.values())),
        ("leakage", sum(row["leakage"] for row in sums.values())),
    ]
    print()
    print(rst_table(["Share", "mW", "%"], [[label, milliwatts(value), f"{100 * value / total:.1f}"]
                                          for label, value in shares] + [["Total", milliwatts(total), "100.0"]]))

    # Supply step when every functional gate opens at once
    step = supply_step(power, kinds, units, netlist, drivers, loads, kind_of, gates, duty, gate_clocks, flop_clocks,
                       flop_cycles, macro_clocks, energy, added, cycles, frequency)
    def step_line(label, values):
        workload_mw, idle_mw, full_mw = values
        return [label, milliwatts(workload_mw), milliwatts(idle_mw), milliwatts(full_mw),
                milliwatts(full_mw - idle_mw), f"{(full_mw - idle_mw) / supply:.2f}"]

    header = ["Share", "Workload mW", "Idle mW", "Open mW", "Step mW", "Step mA"]
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for label, (group, idle_mw, full_mw, workload_mw) in step.items():
        for index, value in enumerate((workload_mw, idle_mw, full_mw)):
            groups[group][index] += value
    totals = [sum(values[index] for values in groups.values()) for index in range(3)]
    idle_total, full_total = totals[1], totals[2]
    print()
    print(f"Supply step from every gate closed and no data to every gate open, at {supply:.2f} V")
    print()
    print(rst_table(header, [step_line(label, (values[3], values[1], values[2])) for label, values in step.items()]
                    + [step_line("Total", totals)]))
    print()
    print(rst_table(["Group"] + header[1:], [step_line(group, values) for group, values in groups.items()]
                    + [step_line("Total", totals)]))
    print(f"step: {full_total - idle_total:.2f} mW, {(full_total - idle_total) / supply:.2f} mA")

    print()
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    print(f"PASS: the rows give the report's total and each kind's figure within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
