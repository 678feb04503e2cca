# Pulse simulation of the clock controllers with the kit's cell models

SHELL := /bin/bash
ROOT := $(abspath ../..)
# RTL may name another folder of RTL files, such as a copy with a planted fault
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit_infra/pulse
SEED ?= 1
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
LIBRARIES := $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v
DEFINES := FUNCTIONAL UNIT_DELAY=

include $(ROOT)/tools/sim.mk

.PHONY: run netlist clean

# The list is rewritten with absolute paths, so that RTL can point elsewhere
run:
	mkdir -p $(BUILD)
	sed -e 's|^../../rtl/|$(RTL)/|' -e 's|^tb_pulse.sv|$(CURDIR)/tb_pulse.sv|' \
	  -e 's|^pulse_dut.sv|$(CURDIR)/pulse_dut.sv|' pulse.f > $(BUILD)/pulse.f
	$(call simulate,$(BUILD)/pulse.f,tb_pulse,$(SEED),$(LIBRARIES),$(DEFINES)) > $(BUILD)/pulse.log 2>&1; \
	  status=$$?; grep -v 'warning' $(BUILD)/pulse.log; exit $$status

# The layout's netlist with delays from each corner's SDF. The kit's timing
# models take the SDF. The bench measures each path's own delay on the
# netlist first (each clock to each mux output, and test_mode and scan_en to
# the synchronizers and mux selects), and its tolerance covers the mux's rise
# and fall. The corner name zero runs the netlist on the functional models
# with no delay.
NETLIST ?= $(ROOT)/build/flow/final.v
SDF_STEM ?= $(basename $(NETLIST))
CORNERS ?= ss_100C_1v60 ff_n40C_1v95
NETLIST_TOLERANCE ?= 0.5
SIM_THREADS ?= 2
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

netlist:
	mkdir -p $(BUILD)
	test -f $(NETLIST) || { echo "pulse-netlist: no netlist $(NETLIST)"; exit 1; }
	printf '%s\n' $(NETLIST) $(CURDIR)/pulse_dut_netlist.sv $(CURDIR)/tb_pulse.sv > $(BUILD)/netlist.f
	failed=0; \
	for corner in $(CORNERS); do \
	  sdf=$(SDF_STEM)_$$corner.sdf; log=$(BUILD)/netlist_$$corner.log; start=$$(date +%s); \
	  if [ $$corner = zero ]; then \
	    $(call simulate_pinned,$(BUILD)/netlist.f,tb_pulse,$(SEED),$(LIBRARIES) $(SRAM_MODEL),$(DEFINES),$(SIM_THREADS)) \
	      > $$log 2>&1; \
	  elif [ -f $$sdf ]; then \
	    $(call simulate_sdf,$(BUILD)/netlist.f,tb_pulse,$(SEED),$(LIBRARIES) $(SRAM_MODEL),,$(SIM_THREADS),$$sdf,tb_pulse.dut.u_lane) \
	      +deskew +tolerance=$(NETLIST_TOLERANCE) > $$log 2>&1; \
	  else \
	    echo "no SDF $$sdf" > $$log; false; \
	  fi; \
	  status=$$?; \
	  grep -v -i 'warning\|Reading\|Writing' $$log | tail -n 30; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS tb_pulse' $$log; then \
	    echo "pulse-netlist $$corner: FAIL (exit $$status)"; failed=$$((failed + 1)); \
	  else \
	    echo "pulse-netlist $$corner: PASS"; \
	  fi; \
	  echo "pulse-netlist $$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
