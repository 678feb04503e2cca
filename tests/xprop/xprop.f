../../rtl/dml_pkg.sv
../../rtl/dml_sync.sv
../../rtl/dml_reset_sync.sv
../../rtl/dml_clock_gate.sv
../../rtl/dml_clock_gate_scan.sv
../../rtl/dml_test_clock_mux.sv
../../rtl/dml_occ.sv
../../rtl/dml_ingest.sv
../../rtl/dml_sram.sv
../../rtl/dml_bank.sv
../../rtl/dml_accum.sv
../../rtl/dml_readout.sv
../../rtl/dml_cordic.sv
../../rtl/dml_full_adder.sv
../../rtl/dml_half_adder.sv
../../rtl/dml_bit_heap.sv
../../rtl/dml_cand.sv
../../rtl/dml_unwrap.sv
../../rtl/dml_out.sv
../../rtl/dml_ahb.sv
../../rtl/dml_regs.sv
../../rtl/bagley_dml.sv
tb_xprop.sv
