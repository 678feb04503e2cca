# Pulse simulation of the clock controllers with the kit's cell models

ROOT := $(abspath ../..)
# RTL may name another folder of RTL files, such as a copy with a planted fault
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit_infra/pulse
SEED ?= 1
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
LIBRARIES := $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v
DEFINES := FUNCTIONAL UNIT_DELAY=

include $(ROOT)/tools/sim.mk

.PHONY: run clean

# The list is rewritten with absolute paths, so that RTL can point elsewhere
run:
	mkdir -p $(BUILD)
	sed -e 's|^../../rtl/|$(RTL)/|' -e 's|^tb_pulse.sv|$(CURDIR)/tb_pulse.sv|' pulse.f > $(BUILD)/pulse.f
	$(call simulate,$(BUILD)/pulse.f,tb_pulse,$(SEED),$(LIBRARIES),$(DEFINES)) > $(BUILD)/pulse.log 2>&1; \
	  status=$$?; grep -v 'warning' $(BUILD)/pulse.log; exit $$status

clean:
	rm -rf $(BUILD)
