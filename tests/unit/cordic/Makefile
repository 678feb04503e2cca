# Unit test of dml_cordic

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_cordic
SOURCES := $(ROOT)/rtl/dml_pkg.sv $(ROOT)/rtl/dml_clock_gate_scan.sv $(ROOT)/rtl/dml_cordic.sv tb_cordic.sv
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SEED ?= 1
RANDOM ?= 500000
SWEEP_LOW ?= -16380
SWEEP_HIGH ?= 16380
SLICES := 0 1 2 3

.PHONY: run sweep lint clean

run: $(BUILD)/Vtb_cordic
	$(BUILD)/Vtb_cordic +seed=$(SEED) +random=$(RANDOM)

# Reference alone over every input pair, for the datapath peaks; run with -j4
sweep: $(addprefix sweep-,$(SLICES))

sweep-%: $(BUILD)/Vtb_cordic
	$(BUILD)/Vtb_cordic +sweep +slice=$* +slices=$(words $(SLICES)) \
	  +sweep_low=$(SWEEP_LOW) +sweep_high=$(SWEEP_HIGH)

lint:
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
	  -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	  $(ROOT)/rtl/dml_pkg.sv $(ROOT)/rtl/dml_clock_gate_scan.sv $(ROOT)/rtl/dml_cordic.sv --top-module dml_cordic

$(BUILD)/Vtb_cordic: $(SOURCES)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	  -O3 -CFLAGS -O2 --top-module tb_cordic --Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
