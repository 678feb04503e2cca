#!/usr/bin/env python3
"""Writes the small layout of the spare check's quick run (synthetic/final.def and chains.txt)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spare_check  # noqa: E402

LIBRARY = "sky130_fd_sc_hd__"
UNITS = 1000
DIE = (800.0, 240.0)
ROW_HEIGHT = 2.72
ISLAND_POINTS = ((130.0, 120.0), (400.0, 120.0), (670.0, 120.0))
# Flops of two chains, then a reset flop, a clock gate and a delay buffer outside them
CHAIN_FLOPS = ((20.0, 100.0), (90.0, 150.0), (180.0, 90.0), (230.0, 140.0), (330.0, 80.0),
               (400.0, 160.0), (460.0, 100.0), (560.0, 150.0), (620.0, 90.0), (700.0, 160.0),
               (760.0, 120.0), (780.0, 100.0))
CHAIN_SPLIT = 8


def dbu(value):
    return int(round(value * UNITS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    plan = spare_check.read_plan(args.plan)
    masters = spare_check.read_lef(args.lef)
    prefix = plan["prefix"]

    components = []
    nets = []

    # Registers on two scan chains with their clock and scan enable
    flops = [f"u_core.state\\[{index}\\]$_DFF_P_" for index in range(len(CHAIN_FLOPS))]
    for name, (x, y) in zip(flops, CHAIN_FLOPS):
        components.append((name, LIBRARY + "sdfxtp_1", x, y))
    components.append(("u_core.sync\\[0\\]$_DFF_PN0_", LIBRARY + "dfrtp_1", 300.0, 130.0))
    components.append(("u_core.clock_gate", LIBRARY + "sdlclkp_4", 560.0, 110.0))
    components.append(("hold_buffer1", LIBRARY + "dlygate4sd3_1", 790.0, 230.0))
    components.append(("_1001_", LIBRARY + "nand2_2", 40.0, 110.0))
    components.append(("tie_low1", LIBRARY + "conb_1", 45.0, 110.0))
    chains = [flops[:CHAIN_SPLIT], flops[CHAIN_SPLIT:]]
    for number, chain in enumerate(chains):
        previous = ("PIN", f"scan_in[{number}]")
        for name in chain:
            nets.append((f"scan_net_{name}", [previous, (name, "SCD")]))
            previous = (name, "Q")
        nets.append((f"scan_out_{number}", [previous, ("PIN", f"scan_out[{number}]")]))
    nets.append(("clk", [("PIN", "clk")] + [(name, "CLK") for name in flops] + [("u_core.clock_gate", "CLK")]))
    nets.append(("scan_enable", [("PIN", "scan_enable")] + [(name, "SCE") for name in flops]
                 + [("u_core.clock_gate", "SCE")]))
    nets.append(("_0001_", [("_1001_", "Y")] + [(name, "D") for name in flops]))
    nets.append(("_0002_", [("tie_low1", "LO"), ("_1001_", "A"), ("_1001_", "B"),
                            ("u_core.sync\\[0\\]$_DFF_PN0_", "D"), ("u_core.clock_gate", "GATE")]))

    # Islands of the plan's mix in short rows around each point, tie cell first
    for number, (x, y) in enumerate(ISLAND_POINTS):
        island = f"{prefix}i{number:03d}"
        cells = [(f"{island}_tie", plan["tie_master"], None)]
        for kind, master, count, level in plan["mix"]:
            for copy in range(count):
                cells.append((f"{island}_{kind}_{copy}", master, level))
        tie_nets = {}
        line_x = x - 20.0
        line_y = y - ROW_HEIGHT
        for name, master, level in cells:
            width = masters[master].size[0]
            if line_x + width > x + 20.0:
                line_x = x - 20.0
                line_y += ROW_HEIGHT
            components.append((name, master, line_x, line_y))
            line_x += width
            if level:
                pins = tie_nets.setdefault(level, [(f"{island}_tie", level)])
                pins.extend((name, pin) for pin in masters[master].inputs())
        for level, pins in tie_nets.items():
            nets.append((f"{island}_tie_{level.lower()}", pins))

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "final.def"), "w") as handle:
        handle.write("# Written by tests/spares/synthetic.py\n")
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_synthetic ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {UNITS} ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y in components:
            site_x = round(x / 0.46) * 0.46
            site_y = round(y / ROW_HEIGHT) * ROW_HEIGHT
            orient = "N" if round(y / ROW_HEIGHT) % 2 else "FS"
            handle.write(f"    - {name} {master} + PLACED ( {dbu(site_x)} {dbu(site_y)} ) {orient} ;\n")
        handle.write("END COMPONENTS\n")
        handle.write("SPECIALNETS 1 ;\n    - VPWR ( * VPWR ) ( * VPB ) + USE POWER ;\nEND SPECIALNETS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for name, pins in nets:
            # Long nets wrap, and every net carries a short route as in a routed DEF
            pairs = [f"( {inst} {pin} )" for inst, pin in pins]
            lines = [" ".join(pairs[start:start + 6]) for start in range(0, len(pairs), 6)]
            handle.write(f"    - {name} " + "\n      ".join(lines) + " + USE SIGNAL\n")
            handle.write("      + ROUTED met1 ( 1000 2000 ) ( * 4000 )\n      NEW met2 ( 1000 4000 ) M1M2_PR ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    with open(os.path.join(args.output, "chains.txt"), "w") as handle:
        handle.write("# Written by tests/spares/synthetic.py\n")
        for number, chain in enumerate(chains):
            handle.write(f"chain {number} clk {len(chain)}\n")
            handle.writelines(name + "\n" for name in chain)


if __name__ == "__main__":
    main()
