# Memory subsystem bench: accumulator, bank slices, SRAM wrapper, readout

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_memory
PDK_ROOT ?= /opt/pdk
KIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_MODEL := $(BUILD)/sram_model.v
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(KIT_CELLS)/primitives.v -v $(KIT_CELLS)/sky130_fd_sc_hd.v
SEED ?= 1

RTL := $(addprefix $(ROOT)/rtl/,dml_pkg.sv dml_clock_gate_scan.sv dml_sram.sv dml_bank.sv dml_accum.sv dml_readout.sv)
VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --x-assign unique --x-initial unique \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_memory
RUN_OPTIONS = +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2

.PHONY: run build mutant clean

run: build
	$(BUILD)/obj/Vtb_memory $(RUN_OPTIONS) | tee $(BUILD)/run_$(SEED).log
	grep -q "memory bench: 1 passed, 0 failed" $(BUILD)/run_$(SEED).log

build: $(BUILD)/obj/Vtb_memory

# The kit model prints every access; the bench runs a copy made quiet
$(SRAM_MODEL): $(KIT_SRAM_MODEL)
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

$(BUILD)/obj/Vtb_memory: $(RTL) $(SRAM_MODEL) tb_memory.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(RTL) $(SRAM_MODEL) $(CELL_MODELS) tb_memory.sv > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

# The arbiter with its T-3 check limited to the slot being accumulated. The
# bench must fail on it; this target succeeds only when it does.
mutant: $(RTL) $(SRAM_MODEL) tb_memory.sv
	mkdir -p $(BUILD)/mutant
	sed 's/history_bank\[2\] == read_bank)/history_bank[2] == read_bank \&\& history_slot[2] == slot)/' \
	  $(ROOT)/rtl/dml_accum.sv > $(BUILD)/mutant/dml_accum.sv
	! cmp -s $(ROOT)/rtl/dml_accum.sv $(BUILD)/mutant/dml_accum.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/mutant/obj $(filter-out %/dml_accum.sv,$(RTL)) $(BUILD)/mutant/dml_accum.sv \
	  $(SRAM_MODEL) $(CELL_MODELS) tb_memory.sv > $(BUILD)/mutant/build.log 2>&1 || (cat $(BUILD)/mutant/build.log; exit 1)
	$(BUILD)/mutant/obj/Vtb_memory $(RUN_OPTIONS) | tee $(BUILD)/mutant/run_$(SEED).log
	grep -q "memory bench: 0 passed, 1 failed" $(BUILD)/mutant/run_$(SEED).log

clean:
	rm -rf $(BUILD)
