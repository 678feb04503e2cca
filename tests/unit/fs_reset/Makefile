# fs reset over a band and over an idle lane, with the core side's reset tree modelled

SHELL := /bin/bash
ROOT := $(abspath ../../..)
# RTL may name another folder of RTL files, with its design.json beside it
RTL ?= $(ROOT)/rtl
DESIGN ?= $(abspath $(RTL)/../design.json)
BUILD ?= $(ROOT)/build/unit_fs_reset
PDK_ROOT ?= /opt/pdk
SEED ?= 1
SHARDS ?= 3
SWEEP ?=
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LIBRARIES := $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v $(BUILD)/sram_model.v
DEFINES := FUNCTIONAL UNIT_DELAY=
TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN))
LANE_RTL := $(shell python3 -c 'import json, sys; print(" ".join("$(RTL)/" + f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

include $(ROOT)/tools/sim.mk

.PHONY: run tree clean

# The splits are shared out over SHARDS simulations of one thread each
run: $(BUILD)/fs_reset.f $(BUILD)/sram_model.v $(BUILD)/reset_tree.svh
	failed=0; shards=""; \
	for shard in $$(seq 0 $$(($(SHARDS) - 1))); do \
	  $(call simulate_pinned,$<,tb_fs_reset,$(SEED),$(LIBRARIES),$(DEFINES),1) -I$(BUILD) \
	    +shard=$$shard +shards=$(SHARDS) $(SWEEP) > $(BUILD)/run_$$shard.log 2>&1 & shards="$$shards $$!"; \
	done; \
	for pid in $$shards; do wait $$pid || failed=1; done; \
	for shard in $$(seq 0 $$(($(SHARDS) - 1))); do \
	  grep -v -i 'warning' $(BUILD)/run_$$shard.log | tail -n 120; \
	  grep -q '^fs reset: [0-9]* passed, 0 failed' $(BUILD)/run_$$shard.log || failed=1; \
	done; \
	test $$failed -eq 0

tree: $(BUILD)/reset_tree.svh

# Blackbox views of the kit's cells and macro stand in for their models
$(BUILD)/netlist.json: $(LANE_RTL) $(DESIGN)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_verilog -lib $(KIT_CELLS)/sky130_fd_sc_hd__blackbox.v; \
	  read_verilog -lib $(KIT_SRAM_MODEL); read_slang --threads 1 $(LANE_RTL) --top $(TOP); hierarchy -top $(TOP); \
	  proc; flatten; write_json $@"

$(BUILD)/reset_tree.svh: $(BUILD)/netlist.json reset_tree.py
	python3 reset_tree.py $< --top $(TOP) --reset fs_rst_n --clock core_clk --instance dut --output $@

# The kit model prints every access; the bench runs a copy made quiet
$(BUILD)/sram_model.v: $(KIT_SRAM_MODEL)
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

$(BUILD)/fs_reset.f: $(LANE_RTL) tb_fs_reset.sv $(DESIGN)
	mkdir -p $(BUILD)
	printf '%s\n' $(LANE_RTL) $(CURDIR)/tb_fs_reset.sv > $@

clean:
	rm -rf $(BUILD)
