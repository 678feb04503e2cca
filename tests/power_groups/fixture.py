#!/usr/bin/env python3
"""Writes a small sign-off run folder for the power table's tests, whole or with one fault."""

import argparse
import json
import pathlib

CELLS = """library (cells) {
  cell ("sky130_fd_sc_hd__clkbuf_16") { pin ("A") { direction : input ; } pin ("X") { direction : output ; } }
  cell ("sky130_fd_sc_hd__buf_16") { pin ("A") { direction : input ; } pin ("X") { direction : output ; } }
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

NETLIST = """module bagley_dml (core_clk, fs_clk, hclk, fs_data, out_data);
 input core_clk;
 input fs_clk;
 input hclk;
 input [1:0] fs_data;
 output [0:0] out_data;
 wire clk_core;
 sky130_fd_sc_hd__clkbuf_16 core_clk_port_buffer (.A(core_clk), .X(clk_core));
 sky130_fd_sc_hd__buf_16 clkbuf_leaf_0_core (.A(clk_core), .X(clknet_leaf_0));
 sky130_fd_sc_hd__conb_1 _2_ (.LO(tie_lo));
 sky130_fd_sc_hd__sdfxtp_1 \\u_ingest.q_reg[0]$_DFF_P_  (.CLK(fs_clk), .D(fs_data[0]), .SCD(tie_lo),
    .SCE(tie_lo), .Q(\\u_ingest.q[0] ));
 sky130_fd_sc_hd__nand2_1 _1_ (.A(\\u_ingest.q[0] ), .B(fs_data[1]), .Y(n1));
 sky130_fd_sc_hd__sdfxtp_1 \\u_out.q_reg[0]$_DFF_P_  (.CLK(clknet_leaf_0), .D(n1), .SCD(tie_lo),
    .SCE(tie_lo), .Q(out_data[0]));
 sky130_fd_sc_hd__sdfxtp_1 \\u_ahb.q_reg$_DFF_P_  (.CLK(hclk), .D(tie_lo), .SCD(tie_lo), .SCE(tie_lo));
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
    ("_1_", "sky130_fd_sc_hd__nand2_1", 1e-7, 2e-7, 1e-9, "combinational"),
    ("u_out.q_reg[0]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", 3.4e-6, 0.0, 1e-9, "sequential"),
    ("u_ahb.q_reg$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", 1.7e-6, 0.0, 1e-9, "sequential"),
    ("u_bank_0_0.u_sram.u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", 3.1e-3, 4e-6, 1.8e-5, "macro"),
    ("FILLER_0_0", "sky130_fd_sc_hd__fill_1", 0.0, 0.0, 0.0, "combinational"),
]
MACRO_MW = 5.0
FAULTS = ["unparsed", "unknown-unit", "total", "clock-kind", "no-clock-log", "register-count",
          "not-in-netlist", "no-macro-figure"]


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

    instances = list(INSTANCES)
    netlist = NETLIST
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

    log = [f"GROUP {kind} {name}" for name, _, _, _, _, kind in INSTANCES if kind in ("sequential", "clock")]
    log.append("GROUP sequential u_bank_0_0.u_sram.u_macro")
    core_registers = 3 if args.fault == "register-count" else 2
    log += [f"CLOCK core_clk 8.888e-9 {core_registers}", "CLOCK fs_clk 1e-8 1", "CLOCK hclk 2e-8 1",
            "SCRIPT FINISHED"]
    if args.fault != "no-clock-log":
        (power / "clocks.log").write_text("\n".join(log) + "\n")

    # Figures as the run would give them, in mW
    figures = dict.fromkeys(["internal", "switching", "leakage", "clock", "sequential", "combinational",
                             "macro"], 0.0)
    for name, cell, internal, switching, leakage, kind in INSTANCES:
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
