#!/usr/bin/env python3
"""Writes a small sign-off run folder for the power table's tests, whole or with one fault."""

import argparse
import json
import pathlib
import re

CELLS = """library (cells) {
  nom_voltage : 1.60 ;
  cell ("sky130_fd_sc_hd__clkbuf_16") { pin ("A") { direction : input ; } pin ("X") { direction : output ; } }
  cell ("sky130_fd_sc_hd__buf_16") { pin ("A") { direction : input ; } pin ("X") { direction : output ; } }
  cell ("sky130_fd_sc_hd__clkdlybuf4s15_1") { pin ("A") { direction : input ; } pin ("X") { direction : output ; } }
  cell ("sky130_fd_sc_hd__sdlclkp_4") { pin ("CLK") { direction : input ; } pin ("GATE") { direction : input ; }
    pin ("SCE") { direction : input ; } pin ("GCLK") { direction : output ; } }
  cell ("sky130_fd_sc_hd__nand2_1") { pin ("A") { direction : input ; } pin ("B") { direction : input ; }
    pin ("Y") { direction : output ; } }
  cell ("sky130_fd_sc_hd__conb_1") { pin ("HI") { direction : output ; } pin ("LO") { direction : output ; } }
  cell ("sky130_fd_sc_hd__sdfxtp_1") { pin ("CLK") { direction : input ; } pin ("D") { direction : input ; }
    pin ("SCD") { direction : input ; } pin ("SCE") { direction : input ; } pin ("Q") { direction : output ; } }
  cell ("sky130_fd_sc_hd__fill_1") { }
}
"""

MACRO = """library (macro) {
  cell (sky130_sram_2kbyte_1rw1r_32x512_8) {
    pin (clk0) { direction : input ; }
    pin (csb0) { direction : input ; }
    bus (dout0) { bus_type : data ; direction : output ; }
  }
}
"""

NETLIST = """module bagley_dml (core_clk, fs_clk, hclk, fs_data, out_data, scan_in);
 input core_clk;
 input fs_clk;
 input hclk;
 input [1:0] fs_data;
 input [0:0] scan_in;
 output [0:0] out_data;
 wire clk_core;
 sky130_fd_sc_hd__clkbuf_16 core_clk_port_buffer (.A(core_clk), .X(clk_core));
 sky130_fd_sc_hd__buf_16 clkbuf_leaf_0_core (.A(clk_core), .X(clknet_leaf_0));
 sky130_fd_sc_hd__conb_1 _2_ (.LO(tie_lo));
 sky130_fd_sc_hd__sdfxtp_1 \\u_ingest.q_reg[0]$_DFF_P_  (.CLK(fs_clk), .D(fs_data[0]), .SCD(tie_lo),
    .SCE(tie_lo), .Q(\\u_ingest.q[0] ));
 sky130_fd_sc_hd__buf_16 fs_data_1__port_buffer (.A(fs_data[1]), .X(fs_data_1__port_buffered));
 sky130_fd_sc_hd__nand2_1 _1_ (.A(\\u_ingest.q[0] ), .B(fs_data_1__port_buffered), .Y(n1));
 sky130_fd_sc_hd__clkbuf_16 core_leaf_0 (.A(clknet_leaf_0), .X(core_leaf_0_clock));
 sky130_fd_sc_hd__sdfxtp_1 \\u_out.q_reg[0]$_DFF_P_  (.CLK(core_leaf_0_clock), .D(n1), .SCD(tie_lo),
    .SCE(tie_lo), .Q(out_data[0]));
 sky130_fd_sc_hd__sdlclkp_4 \\GATE  (.CLK(clknet_leaf_0), .GATE(n1), .SCE(tie_lo), .GCLK(gated_0));
 sky130_fd_sc_hd__clkdlybuf4s15_1 \\HELD_hold_back  (.A(clknet_leaf_0), .X(held));
 sky130_fd_sc_hd__sdlclkp_4 \\COPY  (.CLK(held), .GATE(n1), .SCE(tie_lo), .GCLK(gated_1));
 sky130_fd_sc_hd__sdfxtp_1 \\u_unwrap.reference_line[0][0]$_DFF_P_  (.CLK(gated_0), .D(n1), .SCD(tie_lo),
    .SCE(tie_lo));
 sky130_fd_sc_hd__sdfxtp_1 \\u_unwrap.reference_line[4][0]$_DFF_P_  (.CLK(gated_1), .D(n1), .SCD(tie_lo),
    .SCE(tie_lo));
 sky130_fd_sc_hd__clkdlybuf4s15_1 hold1 (.A(scan_in[0]), .X(net1));
 sky130_fd_sc_hd__buf_16 scan_in_0__port_buffer (.A(net1), .X(scan_in_0__port_buffered));
 sky130_fd_sc_hd__sdfxtp_1 \\u_ahb.q_reg$_DFF_P_  (.CLK(hclk), .D(tie_lo), .SCD(scan_in_0__port_buffered),
    .SCE(tie_lo));
 sky130_sram_2kbyte_1rw1r_32x512_8 \\u_bank_0_0.u_sram.u_macro  (.clk0(clknet_leaf_0), .csb0(tie_lo),
    .dout0({m1, m0}));
endmodule
"""

# instance, cell, internal, switching, leakage (W), kind
INSTANCES = [
    ("core_clk_port_buffer", "sky130_fd_sc_hd__clkbuf_16", 2e-4, 3e-4, 1e-8, "clock"),
    ("clkbuf_leaf_0_core", "sky130_fd_sc_hd__buf_16", 4e-4, 5e-4, 1e-8, "clock"),
    ("_2_", "sky130_fd_sc_hd__conb_1", 0.0, 0.0, 1e-9, "combinational"),
    ("u_ingest.q_reg[0]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", 3.1e-6, 1e-7, 1e-9, "sequential"),
    ("fs_data_1__port_buffer", "sky130_fd_sc_hd__buf_16", 1e-7, 1e-7, 1e-9, "combinational"),
    ("_1_", "sky130_fd_sc_hd__nand2_1", 1e-7, 2e-7, 1e-9, "combinational"),
    ("core_leaf_0", "sky130_fd_sc_hd__clkbuf_16", 3e-5, 6e-5, 1e-9, "clock"),
    ("u_out.q_reg[0]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", 3.4e-6, 0.0, 1e-9, "sequential"),
    ("GATE", "sky130_fd_sc_hd__sdlclkp_4", 2e-5, 1e-5, 1e-9, "clock"),
    ("HELD_hold_back", "sky130_fd_sc_hd__clkdlybuf4s15_1", 1e-5, 2e-5, 1e-9, "clock"),
    ("COPY", "sky130_fd_sc_hd__sdlclkp_4", 1.5e-5, 0.0, 1e-9, "clock"),
    ("u_unwrap.reference_line[0][0]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", 1e-6, 0.0, 1e-9, "sequential"),
    ("u_unwrap.reference_line[4][0]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", 0.0, 0.0, 1e-9, "sequential"),
    ("hold1", "sky130_fd_sc_hd__clkdlybuf4s15_1", 1e-7, 1e-7, 1e-9, "combinational"),
    ("scan_in_0__port_buffer", "sky130_fd_sc_hd__buf_16", 1e-7, 1e-7, 1e-9, "combinational"),
    ("u_ahb.q_reg$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", 1.7e-6, 0.0, 1e-9, "sequential"),
    ("u_bank_0_0.u_sram.u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", 3.1e-3, 4e-6, 1.8e-5, "macro"),
    ("FILLER_0_0", "sky130_fd_sc_hd__fill_1", 0.0, 0.0, 0.0, "combinational"),
]
MACRO_MW = 5.0
GATE = "u_unwrap.reference_group[0].u_gate_reference.u_cell"
# Toggles a second of the clock pins: core_clk flops and gates, fs_clk and hclk flops
CORE_TOGGLES = 2 / 8.888e-9
TOGGLES = {"core_clk_port_buffer.A": CORE_TOGGLES, "clkbuf_leaf_0_core.A": CORE_TOGGLES,
           "core_leaf_0.A": CORE_TOGGLES, "u_out.q_reg[0]$_DFF_P_.CLK": CORE_TOGGLES,
           "GATE.CLK": CORE_TOGGLES, "GATE.GCLK": CORE_TOGGLES / 4, "HELD_hold_back.A": CORE_TOGGLES,
           "COPY.CLK": CORE_TOGGLES, "COPY.GCLK": 0.0, "u_unwrap.reference_line[0][0]$_DFF_P_.CLK": CORE_TOGGLES / 4,
           "u_unwrap.reference_line[4][0]$_DFF_P_.CLK": 0.0, "u_ingest.q_reg[0]$_DFF_P_.CLK": 2e8,
           "u_ahb.q_reg$_DFF_P_.CLK": 1e8, "u_bank_0_0.u_sram.u_macro.clk0": CORE_TOGGLES}
FAULTS = ["unparsed", "unknown-unit", "total", "clock-kind", "no-clock-log", "register-count",
          "not-in-netlist", "no-macro-figure", "no-activity", "unwrap-stage", "gate-cell", "lost-gate",
          "hold-back", "leaf-clock", "port-buffer", "port-path"]

# The gate, its copy and the copy's delay buffer, by the names that each case gives them
NAMES = {
    None: (GATE, GATE + "_copy_1", GATE + "_copy_1_hold_back"),
    "unwrap-stage": ("u_unwrap.u_gate_reference.u_cell", "u_unwrap.u_gate_reference.u_cell_copy_1",
                     "u_unwrap.u_gate_reference.u_cell_copy_1_hold_back"),
    "lost-gate": ("u_unwrap.reference_group[1].u_gate_reference.u_cell", GATE + "_copy_1", GATE + "_copy_1_hold_back"),
    "hold-back": (GATE, GATE + "_copy_1", GATE + "_hold_back"),
}


def escaped(name):
    return "\\" + name + " " if any(mark in name for mark in ".[]$") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--fault", choices=FAULTS)
    args = parser.parse_args()
    power = args.out / "power"
    layout = args.out / "layout"
    power.mkdir(parents=True, exist_ok=True)
    layout.mkdir(parents=True, exist_ok=True)
    (args.out / "cells.lib").write_text(CELLS)
    (power / "macro0.lib").write_text(MACRO)
    (args.out / "limits.toml").write_text(
        "[power]\n" + ("" if args.fault == "no-macro-figure"
                       else f"macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = {MACRO_MW}\n"))

    gate, copy, held = NAMES.get(args.fault, NAMES[None])
    names = {"GATE": gate, "COPY": copy, "HELD_hold_back": held}
    if args.fault == "port-buffer":
        names["fs_data_1__port_buffer"] = "fs_date_1__port_buffer"
    instances = [(names.get(name, name), cell, *values) for name, cell, *values in INSTANCES]
    netlist = NETLIST
    for old, new in names.items():
        netlist = netlist.replace(f"\\{old} ", escaped(new)).replace(f" {old} (", f" {escaped(new)} (")
    toggles = {}
    for pin, rate in TOGGLES.items():
        instance, _, name = pin.rpartition(".")
        toggles[f"{names.get(instance, instance)}.{name}"] = rate
    if args.fault == "port-path":
        netlist = netlist.replace("sky130_fd_sc_hd__clkdlybuf4s15_1 hold1 (.A(scan_in[0]), .X(net1))",
                                  "sky130_fd_sc_hd__nand2_1 hold1 (.A(scan_in[0]), .B(tie_lo), .Y(net1))")
        instances = [(name, "sky130_fd_sc_hd__nand2_1" if name == "hold1" else cell, *values)
                     for name, cell, *values in instances]
    if args.fault == "gate-cell":
        instances = [(name, "sky130_fd_sc_hd__clkbuf_16" if name == gate else cell, *values)
                     for name, cell, *values in instances]
    if args.fault == "leaf-clock":
        instances = [(name, cell, *values[:3], "combinational" if name == "core_leaf_0" else values[3])
                     for name, cell, *values in instances]
    if args.fault == "unknown-unit":
        instances.append(("u_other.q_reg$_DFF_P_", "sky130_fd_sc_hd__nand2_1", 0.0, 0.0, 1e-9, "combinational"))
        netlist = netlist.replace("endmodule", " sky130_fd_sc_hd__nand2_1 \\u_other.q_reg$_DFF_P_  "
                                  "(.A(tie_lo), .B(tie_lo), .Y(n2));\nendmodule")
    if args.fault == "not-in-netlist":
        instances.append(("_9_", "sky130_fd_sc_hd__nand2_1", 0.0, 0.0, 1e-9, "combinational"))
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage, _ in instances:
        lines.append(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}")
    if args.fault == "unparsed":
        lines[4] = lines[4].replace("\t", " ", 1)
    (power / "instances.tsv").write_text("\n".join(lines) + "\n")
    (layout / "final.v").write_text(netlist)
    if args.fault != "no-activity":
        (args.out / "activity").mkdir(exist_ok=True)
        lines = []
        for pin, rate in toggles.items():
            quoted = re.sub(r"([][$])", r"\\\1", pin)
            lines.append(f'set "::so::activity({quoted})" {{{rate:.6g} 0.5}}')
        (args.out / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")

    log = [f"GROUP {kind} {name}" for name, _, _, _, _, kind in instances if kind in ("sequential", "clock")]
    log.append("GROUP sequential u_bank_0_0.u_sram.u_macro")
    core_registers = 5 if args.fault == "register-count" else 4
    log += [f"CLOCK core_clk 8.888e-9 {core_registers}", "CLOCK fs_clk 1e-8 1", "CLOCK hclk 2e-8 1",
            "SCRIPT FINISHED"]
    if args.fault != "no-clock-log":
        (power / "clocks.log").write_text("\n".join(log) + "\n")

    # Figures as the run would give them, in mW
    figures = dict.fromkeys(["internal", "switching", "leakage", "clock", "sequential", "combinational",
                             "macro"], 0.0)
    for name, cell, internal, switching, leakage, kind in instances:
        figures["internal"] += internal * 1e3
        figures["switching"] += switching * 1e3
        figures["leakage"] += leakage * 1e3
        figures[kind] += (internal + switching + leakage) * 1e3
    figures["macro"] += MACRO_MW
    figures = {f"{name}_power_mw": value for name, value in figures.items()}
    figures["power_mw"] = sum(figures[f"{kind}_power_mw"]
                              for kind in ("clock", "sequential", "combinational", "macro"))
    if args.fault == "total":
        figures["power_mw"] += 1.0
    if args.fault == "clock-kind":
        figures["clock_power_mw"] += 0.02
        figures["combinational_power_mw"] -= 0.02
    (args.out / "report.json").write_text(json.dumps({"verdict": "PASS", "figures": figures}, indent=1))


if __name__ == "__main__":
    main()
