# Unit test of dml_out

ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit_infra/out
SEED ?= 1
SOURCES := $(RTL)/dml_pkg.sv $(RTL)/dml_clock_gate_scan.sv $(RTL)/dml_out.sv tb_out.sv
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: run clean

run: $(BUILD)/Vtb_out
	$< +verilator+seed+$(SEED) +verilator+rand+reset+2

$(BUILD)/Vtb_out: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	  --x-assign unique --x-initial unique --top-module tb_out --Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
