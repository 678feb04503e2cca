# Lockstep bench: the gated register file and unwrapper against their ungated sources at FOLDED

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_lockstep
FOLDED ?= 124c716193c511d44f5705ad7cc54c6b2c644dd3
SEEDS ?= 1 2 3
CYCLES ?= 200000

# The ungated modules get a suffix, so that both versions build into one bench
FOLDED_MODULES := dml_regs dml_unwrap dml_cand
FOLDED_RTL := $(foreach module,$(FOLDED_MODULES),$(BUILD)/folded/$(module).sv)

SOURCES := $(addprefix $(ROOT)/rtl/, dml_pkg.sv dml_full_adder.sv dml_half_adder.sv dml_bit_heap.sv \
             dml_clock_gate_scan.sv dml_cand.sv dml_unwrap.sv dml_regs.sv) \
           $(ROOT)/tests/unit/cells/sky130_fd_sc_hd__sdlclkp_4.sv $(FOLDED_RTL) tb_lockstep.sv

VERILATOR_FLAGS := --binary --timing -Wno-fatal -j 4 --x-assign unique --x-initial unique --top-module tb_lockstep

.PHONY: all build run mutant clean

all: run

build: $(BUILD)/obj/tb_lockstep

$(BUILD)/folded/%.sv: Makefile
	mkdir -p $(@D)
	git -C $(ROOT) show $(FOLDED):rtl/$*.sv | sed -E 's/\b(dml_regs|dml_unwrap|dml_cand)\b/\1_folded/g' > $@

$(BUILD)/obj/tb_lockstep: $(SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -GCYCLES=$(CYCLES) --Mdir $(@D) -o tb_lockstep $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/build.log; exit 1; }

run: build
	@set -e; for seed in $(SEEDS); do \
	  $(BUILD)/obj/tb_lockstep +verilator+seed+$$seed +verilator+rand+reset+2 | tee $(BUILD)/run_$$seed.log; \
	  grep -q '^PASS lockstep' $(BUILD)/run_$$seed.log; \
	done

# The token misses the fall of lat_read; a lattice read then leaves a stale offset in the bus
# data of every candidate that it passed, and the bench must fail
mutant:
	mkdir -p $(BUILD)/mutant/obj
	sed 's/cfg_token <= reg_req | lat_read | lat_write/cfg_token <= reg_req | lat_write/' $(ROOT)/rtl/dml_regs.sv \
	  > $(BUILD)/mutant/dml_regs.sv
	! cmp -s $(ROOT)/rtl/dml_regs.sv $(BUILD)/mutant/dml_regs.sv
	verilator $(VERILATOR_FLAGS) -GCYCLES=$(CYCLES) --Mdir $(BUILD)/mutant/obj -o tb_lockstep \
	  $(filter-out %/rtl/dml_regs.sv,$(SOURCES)) $(BUILD)/mutant/dml_regs.sv > $(BUILD)/mutant/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/mutant/build.log; exit 1; }
	$(BUILD)/mutant/obj/tb_lockstep +verilator+seed+1 > $(BUILD)/mutant/run.log 2>&1 || true
	grep -m 3 'differ' $(BUILD)/mutant/run.log
	! grep -q '^PASS lockstep' $(BUILD)/mutant/run.log

clean:
	rm -rf $(BUILD)
