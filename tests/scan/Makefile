# Scan shift simulation of the layout's netlist with the kit's cell models

SHELL := /bin/bash
ROOT := $(abspath ../..)
NETLIST ?= $(ROOT)/build/flow/final.v
CHAINS ?= $(ROOT)/build/flow/chains.txt
BUILD ?= $(ROOT)/build/scan
SEED ?= 1
SIM_THREADS ?= 2
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LIBRARIES := $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL)
DEFINES := FUNCTIONAL UNIT_DELAY=

include $(ROOT)/tools/sim.mk

.PHONY: run clean

# Chain lengths come from the chain list that the stitching wrote, one
# +lengthN a chain; a list without exactly 16 chains stops the run
run:
	mkdir -p $(BUILD)
	test -f $(NETLIST) || { echo "scan-sim: no netlist $(NETLIST)"; exit 1; }
	grep '^chain ' $(CHAINS) | awk '{ printf "+length%d=%d\n", $$2, $$4 }' > $(BUILD)/lengths.txt
	test $$(wc -l < $(BUILD)/lengths.txt) -eq 16 || { echo "scan-sim: $(CHAINS) does not list 16 chains"; exit 1; }
	printf '%s\n' $(NETLIST) $(CURDIR)/tb_scan.sv > $(BUILD)/scan.f
	start=$$(date +%s); \
	$(call simulate_pinned,$(BUILD)/scan.f,tb_scan,$(SEED),$(LIBRARIES),$(DEFINES),$(SIM_THREADS)) \
	  $$(cat $(BUILD)/lengths.txt) > $(BUILD)/scan.log 2>&1; \
	status=$$?; \
	grep -v -i 'warning\|Reading\|Writing' $(BUILD)/scan.log | tail -n 60; \
	echo "scan-sim: $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -q '^PASS tb_scan' $(BUILD)/scan.log && exit $$status || exit 1

clean:
	rm -rf $(BUILD)
