# Own checks of configuration copies and busy flags at the lane's ports, and faulty gating they must catch

SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/review
RTL ?= $(ROOT)/rtl
VARIANT ?= rtl
BUILD_THREADS ?= 3
# The bench's own tasks make one very large C++ file, which takes many minutes at -O1
OPT ?= -O0
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
KIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_MODEL := $(BUILD)/sram_model.v
TESTS := copies_after_reset disable_pass_11

# The lane's files as design.json lists them, taken from RTL, and the functional gate wrapper
DESIGN_FILES := $(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(patsubst rtl/%,$(RTL)/%,$(DESIGN_FILES))
RTL_FILES += $(if $(filter rtl/dml_clock_gate_scan.sv,$(DESIGN_FILES)),,$(RTL)/dml_clock_gate_scan.sv)
CELLS := $(ROOT)/tests/duty/cells.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign unique --x-initial unique -j $(BUILD_THREADS) \
  --output-groups $(BUILD_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=$(OPT) OPT_GLOBAL=$(OPT) OPT_SLOW=$(OPT)"

.PHONY: run $(TESTS) build bench faulty clean

run: $(TESTS)

$(TESTS): build
	cd $(ROOT) && $(BUILD)/$(VARIANT)/review/tb_review +verilator+seed+1 +test=$@ > $(BUILD)/$(VARIANT)/$@.log 2>&1; \
	  grep '^check\|^REVIEW' $(BUILD)/$(VARIANT)/$@.log
	grep -q '^REVIEW PASS' $(BUILD)/$(VARIANT)/$@.log

build: $(BUILD)/$(VARIANT)/review/tb_review

# The kit model prints every access; the benches run a copy made quiet
$(SRAM_MODEL): $(KIT_SRAM_MODEL)
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

$(BUILD)/$(VARIANT)/review/tb_review: $(RTL_FILES) $(SRAM_MODEL) $(CELLS) tb_review.sv
	mkdir -p $(BUILD)/$(VARIANT)/review
	verilator $(VERILATOR_FLAGS) --top-module tb_review --Mdir $(BUILD)/$(VARIANT)/review -o tb_review \
	  $(CELLS) $(SRAM_MODEL) $(RTL_FILES) tb_review.sv > $(BUILD)/$(VARIANT)/review/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(VARIANT)/review/build.log; exit 1; }

# The locked bench on the same sources, for the faulty copies that it must catch
bench: $(BUILD)/$(VARIANT)/bench/bench

$(BUILD)/$(VARIANT)/bench/bench: $(RTL_FILES) $(SRAM_MODEL) $(CELLS) $(ROOT)/tb/bagley_dml_tb.sv
	mkdir -p $(BUILD)/$(VARIANT)/bench
	verilator $(VERILATOR_FLAGS) --top-module bagley_dml_tb --Mdir $(BUILD)/$(VARIANT)/bench -o bench \
	  $(CELLS) $(SRAM_MODEL) $(RTL_FILES) $(ROOT)/tb/bagley_dml_tb.sv > $(BUILD)/$(VARIANT)/bench/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(VARIANT)/bench/build.log; exit 1; }

# Each patch of faulty/ gates a register the way a review finding describes, in a copy of the RTL.
# faulty.tsv names the bench and run that must fail on it: review (tb_review.sv) or bench (the
# locked bench). The target succeeds only when every copy fails; FAULTY="name ..." picks some.
faulty:
	@set -e; while IFS=$$'\t' read -r name kind test; do \
	  if [ -n "$(FAULTY)" ] && ! echo " $(FAULTY) " | grep -q " $$name "; then continue; fi; \
	  copy=$(BUILD)/faulty_$$name; rm -rf $$copy; mkdir -p $$copy; cp -r $(RTL) $$copy/rtl; \
	  (cd $$copy && patch -s -p0 < $(CURDIR)/faulty/$$name.patch); \
	  if [ $$kind = review ]; then \
	    $(MAKE) -s build RTL=$$copy/rtl VARIANT=faulty_$$name > /dev/null; binary=$(BUILD)/faulty_$$name/review/tb_review; \
	  else \
	    $(MAKE) -s bench RTL=$$copy/rtl VARIANT=faulty_$$name > /dev/null; binary=$(BUILD)/faulty_$$name/bench/bench; \
	  fi; \
	  (cd $(ROOT) && $$binary +verilator+seed+1 +test=$$test > $$copy/$$test.log 2>&1) || true; \
	  if grep -q '^REVIEW PASS\|^BENCH PASS' $$copy/$$test.log; then echo "$$name: $$kind $$test passed"; exit 1; fi; \
	  echo "$$name: $$kind $$test: $$(grep -m1 'REVIEW FAIL\|BENCH FAIL' $$copy/$$test.log || echo 'no verdict, see '$$copy/$$test.log)"; \
	  grep -q 'REVIEW FAIL\|BENCH FAIL' $$copy/$$test.log; \
	done < faulty/faulty.tsv

clean:
	rm -rf $(BUILD)
