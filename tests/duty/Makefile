# Enable duty of every functional clock gate in the locked bench's workload run

SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/duty
RTL ?= $(ROOT)/rtl
TABLE ?= duty.tsv
TEST ?= workload
BUILD_THREADS ?= 3
# The bench's own tasks make one very large C++ file, which takes many minutes at -O1
OPT ?= -O0
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
KIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_MODEL := $(BUILD)/sram_model.v

# The lane's files as design.json lists them, taken from RTL, and the functional gate wrapper
DESIGN_FILES := $(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(patsubst rtl/%,$(RTL)/%,$(DESIGN_FILES))
RTL_FILES += $(if $(filter rtl/dml_clock_gate_scan.sv,$(DESIGN_FILES)),,$(RTL)/dml_clock_gate_scan.sv)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign unique --x-initial unique -j $(BUILD_THREADS) \
  --output-groups $(BUILD_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=$(OPT) OPT_GLOBAL=$(OPT) OPT_SLOW=$(OPT)"

.PHONY: run build self estimate clean

run: build
	cd $(ROOT) && $(BUILD)/bench/bench +verilator+seed+1 +test=$(TEST) > $(BUILD)/$(TEST).log 2>&1; \
	  status=$$?; tail -n 4 $(BUILD)/$(TEST).log; test $$status -eq 0
	grep -q '^BENCH PASS' $(BUILD)/$(TEST).log
	$(PYTHON) duty.py $(BUILD)/$(TEST).log $(TABLE) --prefix bagley_dml_tb.dut.

build: $(BUILD)/bench/bench

# The kit model prints every access; the bench runs a copy made quiet
$(SRAM_MODEL): $(KIT_SRAM_MODEL)
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

$(BUILD)/bench/bench: $(RTL_FILES) $(SRAM_MODEL) cells.sv dml_gate_duty.sv bind_bench.sv $(ROOT)/tb/bagley_dml_tb.sv
	mkdir -p $(BUILD)/bench
	verilator $(VERILATOR_FLAGS) --top-module bagley_dml_tb --Mdir $(BUILD)/bench -o bench \
	  cells.sv $(SRAM_MODEL) $(RTL_FILES) dml_gate_duty.sv bind_bench.sv $(ROOT)/tb/bagley_dml_tb.sv \
	  > $(BUILD)/bench/build.log 2>&1 || { tail -n 30 $(BUILD)/bench/build.log; exit 1; }

# The comparison on two gates of known duty: self_good.tsv passes, the other tables fail
self: cells.sv dml_gate_duty.sv tb_duty.sv
	mkdir -p $(BUILD)/self
	verilator $(VERILATOR_FLAGS) --top-module tb_duty --Mdir $(BUILD)/self -o tb_duty \
	  cells.sv $(RTL)/dml_clock_gate_scan.sv dml_gate_duty.sv tb_duty.sv > $(BUILD)/self/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/self/build.log; exit 1; }
	$(BUILD)/self/tb_duty > $(BUILD)/self/run.log
	$(PYTHON) duty.py $(BUILD)/self/run.log self_good.tsv --prefix tb_duty.
	@for table in self_missing.tsv self_wrong.tsv; do \
	  if $(PYTHON) duty.py $(BUILD)/self/run.log $$table --prefix tb_duty. > $(BUILD)/self/$${table%.tsv}.out; then \
	    echo "$$table: the comparison passed"; exit 1; fi; \
	  echo "$$table: $$(grep -E '^  |DUTY FAIL' $(BUILD)/self/$${table%.tsv}.out | tr -s ' \n' ' ')"; \
	done

# Enable conditions of the planned gate groups measured on the folded RTL (bind_estimate.sv reads
# its internal nets), as the figures behind duty.tsv
estimate: $(BUILD)/estimate/bench
	cd $(ROOT) && $(BUILD)/estimate/bench +verilator+seed+1 +test=$(TEST) > $(BUILD)/estimate/$(TEST).log 2>&1
	grep -q '^BENCH PASS' $(BUILD)/estimate/$(TEST).log
	grep '^PROBE' $(BUILD)/estimate/$(TEST).log | sed 's/bagley_dml_tb.dut.//'

$(BUILD)/estimate/bench: $(RTL_FILES) $(SRAM_MODEL) cells.sv dml_duty_probe.sv bind_estimate.sv $(ROOT)/tb/bagley_dml_tb.sv
	mkdir -p $(BUILD)/estimate
	verilator $(VERILATOR_FLAGS) --top-module bagley_dml_tb --Mdir $(BUILD)/estimate -o bench \
	  cells.sv $(SRAM_MODEL) $(RTL_FILES) dml_duty_probe.sv bind_estimate.sv $(ROOT)/tb/bagley_dml_tb.sv \
	  > $(BUILD)/estimate/build.log 2>&1 || { tail -n 30 $(BUILD)/estimate/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
