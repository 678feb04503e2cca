../../rtl/dml_sync.sv
../../rtl/dml_reset_sync.sv
../../rtl/dml_clock_gate.sv
../../rtl/dml_test_clock_mux.sv
../../rtl/dml_occ.sv
pulse_dut.sv
tb_pulse.sv
