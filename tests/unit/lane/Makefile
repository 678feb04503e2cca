# Gated readout, CORDICs and output FIFO against the folded units (FOLDED), and the gates' duty in the chip bench

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_lane
FOLDED ?= 124c716
SEED ?= 1
THREADS ?= 4
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATED := $(ROOT)/rtl/dml_pkg.sv $(ROOT)/rtl/dml_clock_gate_scan.sv $(ROOT)/rtl/dml_readout.sv \
  $(ROOT)/rtl/dml_cordic.sv $(ROOT)/rtl/dml_out.sv
FOLDED_UNITS := readout cordic out
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
DUTY_TEST ?= workload

.PHONY: run duty clean

run: $(BUILD)/Vtb_lane
	$< +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2

# The folded units under names of their own
$(BUILD)/folded.sv: Makefile
	mkdir -p $(@D)
	for unit in $(FOLDED_UNITS); do git -C $(ROOT) show $(FOLDED):rtl/dml_$$unit.sv; done \
	  | sed -E 's/\bdml_(readout|cordic|out)\b/folded_\1/' > $@

$(BUILD)/Vtb_lane: $(GATED) $(BUILD)/folded.sv tb_lane.sv
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) \
	  -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	  --x-assign unique --x-initial unique --top-module tb_lane --Mdir $(BUILD) \
	  $(GATED) $(BUILD)/folded.sv tb_lane.sv

# Enable duty of every gate in one run of the chip bench, gate_duty.sv bound into each gate
duty: $(BUILD)/duty/Vtb
	cd $(ROOT) && $< +test=$(DUTY_TEST) > $(BUILD)/duty/$(DUTY_TEST).log 2>&1 || { tail -n 20 $(BUILD)/duty/$(DUTY_TEST).log; exit 1; }
	grep -q '^DUTY ' $(BUILD)/duty/$(DUTY_TEST).log
	grep '^DUTY ' $(BUILD)/duty/$(DUTY_TEST).log | awk '{ printf "%-70s %6.2f%%\n", $$2, 100 * $$3 / $$5 }'

$(BUILD)/duty/Vtb: $(addprefix $(ROOT)/,$(LANE_RTL)) $(ROOT)/rtl/dml_clock_gate_scan.sv $(ROOT)/tb/bagley_dml_tb.sv gate_duty.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL) \
	  --x-assign unique --x-initial unique --top-module bagley_dml_tb --Mdir $(@D) -o Vtb -I$(ROOT)/rtl \
	  $(addprefix $(ROOT)/,$(LANE_RTL)) $(ROOT)/tb/bagley_dml_tb.sv gate_duty.sv

clean:
	rm -rf $(BUILD)
