{
  "top": "bagley_dml",
  "files": [
    "rtl/dml_pkg.sv",
    "rtl/dml_sync.sv",
    "rtl/dml_reset_sync.sv",
    "rtl/dml_clock_gate.sv",
    "rtl/dml_clock_gate_scan.sv",
    "rtl/dml_test_clock_mux.sv",
    "rtl/dml_occ.sv",
    "rtl/dml_ingest.sv",
    "rtl/dml_sram.sv",
    "rtl/dml_bank.sv",
    "rtl/dml_accum.sv",
    "rtl/dml_readout.sv",
    "rtl/dml_cordic.sv",
    "rtl/dml_full_adder.sv",
    "rtl/dml_half_adder.sv",
    "rtl/dml_bit_heap.sv",
    "rtl/dml_cand.sv",
    "rtl/dml_unwrap.sv",
    "rtl/dml_out.sv",
    "rtl/dml_ahb.sv",
    "rtl/dml_regs.sv",
    "rtl/bagley_dml.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.888,
      "target_ns": 8.888
    },
    {
      "port": "fs_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bagley_dml_tb",
    "files": [
      "tb/bagley_dml_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_freq",
      "+test=gaps +seed=1",
      "+test=sink_half",
      "+test=sink_third",
      "+test=amplitude",
      "+test=registers +seed=1",
      "+test=tag_errors",
      "+test=resets",
      "+test=tie",
      "+test=arbiter_sweep",
      "+test=disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dml_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Reference document on GPC-based compressor trees for FPGAs by integer linear programming (IEEE Access, vol. 7, 2019), Sections III.A and III.C"
    ]
  }
}
