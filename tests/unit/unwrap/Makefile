# Unwrapper unit bench: make [CANDIDATES="8 16 20"] [SEEDS="1 2 3"]

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_unwrap
CANDIDATES ?= 8 16 20
SEEDS ?= 1 2 3

SOURCES := $(addprefix $(ROOT)/rtl/, dml_pkg.sv dml_full_adder.sv dml_half_adder.sv dml_bit_heap.sv \
             dml_clock_gate_scan.sv dml_cand.sv dml_unwrap.sv) \
           $(ROOT)/tests/unit/cells/sky130_fd_sc_hd__sdlclkp_4.sv tb_unwrap.sv

VERILATOR_FLAGS := --binary --timing -Wno-fatal -j 4 --x-assign unique --x-initial unique --top-module tb_unwrap

.PHONY: all build run clean

all: run

build: $(foreach n,$(CANDIDATES),$(BUILD)/n$(n)/tb_unwrap)

$(BUILD)/n%/tb_unwrap: $(SOURCES)
	mkdir -p $(BUILD)/n$*
	verilator $(VERILATOR_FLAGS) -GCANDIDATES=$* --Mdir $(BUILD)/n$* -o tb_unwrap $(SOURCES)

run: build
	@set -e; for n in $(CANDIDATES); do for seed in $(SEEDS); do \
	  echo "CANDIDATES=$$n seed $$seed"; \
	  $(BUILD)/n$$n/tb_unwrap +verilator+seed+$$seed +verilator+rand+reset+2; \
	done; done

clean:
	rm -rf $(BUILD)/n*
