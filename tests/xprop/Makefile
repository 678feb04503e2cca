# Four-state reset simulation of the RTL

SHELL := /bin/bash
ROOT := $(abspath ../..)
# RTL may name another folder of RTL files, such as a copy with a planted fault
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/xprop
SEED ?= 1
SIM_THREADS ?= 2
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LIBRARIES := $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL)
DEFINES := FUNCTIONAL UNIT_DELAY=

# Power-on start, assertion order and release order of each run. Between them
# the runs release the resets in all six orders.
SCENARIOS ?= low:cfh:cfh low:cfh:chf low:cfh:fch high:hfc:fhc high:fch:hcf high:chf:hfc

include $(ROOT)/tools/sim.mk

.PHONY: run clean

run:
	mkdir -p $(BUILD)
	sed -e 's|^../../rtl/|$(RTL)/|' -e 's|^tb_xprop.sv|$(CURDIR)/tb_xprop.sv|' xprop.f > $(BUILD)/xprop.f
	failed=0; \
	for scenario in $(SCENARIOS); do \
	  IFS=: read start order release <<< "$$scenario"; \
	  log=$(BUILD)/xprop_$${start}_$${order}_$${release}.log; \
	  $(call simulate_pinned,$(BUILD)/xprop.f,tb_xprop,$(SEED),$(LIBRARIES),$(DEFINES),$(SIM_THREADS)) \
	    +start=$$start +assert=$$order +release=$$release > $$log 2>&1; \
	  status=$$?; \
	  grep -v -i 'warning\|Reading\|Writing' $$log | tail -n 40; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS tb_xprop' $$log; then \
	    echo "xprop $$scenario: FAIL (exit $$status)"; failed=$$((failed + 1)); \
	  else \
	    echo "xprop $$scenario: PASS"; \
	  fi; \
	done; \
	echo "xprop: $$failed of $(words $(SCENARIOS)) runs failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
