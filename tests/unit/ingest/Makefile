# Unit test of dml_ingest

ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit_infra/ingest
SEED ?= 1
HANDSHAKE ?= +valid=70 +ready=70

# The plain build uses the project's synchronizer. The metastable build uses
# model/dml_sync.sv, whose first stage takes a late change at random, so that a
# pointer crossing that is not Gray coded fails.
PDK_ROOT ?= /opt/pdk
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
COMMON := $(RTL)/dml_pkg.sv $(RTL)/dml_reset_sync.sv $(RTL)/dml_clock_gate_scan.sv $(RTL)/dml_ingest.sv tb_ingest.sv
PLAIN := $(RTL)/dml_sync.sv $(COMMON)
METASTABLE := model/dml_sync.sv $(COMMON)
VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_ingest \
  $(KIT_CELLS)/primitives.v -v $(KIT_CELLS)/sky130_fd_sc_hd.v
RUN_OPTIONS = +verilator+seed+$(SEED) +verilator+rand+reset+2 $(HANDSHAKE)
SLOW_FS := +fs_period_ps=10000 +core_period_ps=8888
FAST_FS := +fs_period_ps=8888 +core_period_ps=10000

.PHONY: run plain plain-swapped metastable metastable-swapped clean

run: plain plain-swapped metastable metastable-swapped

plain: $(BUILD)/plain/Vtb_ingest
	$< $(RUN_OPTIONS) $(SLOW_FS)

plain-swapped: $(BUILD)/plain/Vtb_ingest
	$< $(RUN_OPTIONS) $(FAST_FS)

metastable: $(BUILD)/metastable/Vtb_ingest
	$< $(RUN_OPTIONS) $(SLOW_FS)

metastable-swapped: $(BUILD)/metastable/Vtb_ingest
	$< $(RUN_OPTIONS) $(FAST_FS)

$(BUILD)/plain/Vtb_ingest: $(PLAIN)
	mkdir -p $(BUILD)/plain
	$(VERILATOR) --Mdir $(BUILD)/plain $(PLAIN)

$(BUILD)/metastable/Vtb_ingest: $(METASTABLE)
	mkdir -p $(BUILD)/metastable
	$(VERILATOR) --Mdir $(BUILD)/metastable $(METASTABLE)

clean:
	rm -rf $(BUILD)
