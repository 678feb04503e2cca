# Disable written around the end of pass 11, on the whole lane

ROOT := $(abspath ../../..)
# RTL may name another folder of RTL files, with its design.json beside it
RTL ?= $(ROOT)/rtl
DESIGN ?= $(abspath $(RTL)/../design.json)
BUILD ?= $(ROOT)/build/unit_late_disable
PDK_ROOT ?= /opt/pdk
SEED ?= 1
SIM_THREADS ?= 1
SWEEP ?= +from=150 +to=260 +step=2
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LIBRARIES := $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v $(BUILD)/sram_model.v
DEFINES := FUNCTIONAL UNIT_DELAY=
LANE_RTL := $(shell python3 -c 'import json, sys; print(" ".join("$(RTL)/" + f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

include $(ROOT)/tools/sim.mk

.PHONY: run clean

run: $(BUILD)/late_disable.f $(BUILD)/sram_model.v
	$(call simulate_pinned,$<,tb_late_disable,$(SEED),$(LIBRARIES),$(DEFINES),$(SIM_THREADS)) $(SWEEP) \
	  > $(BUILD)/run.log 2>&1; status=$$?; grep -v -i 'warning' $(BUILD)/run.log | tail -n 80; \
	  test $$status -eq 0 && grep -q '^late disable: [0-9]* passed, 0 failed' $(BUILD)/run.log

# The kit model prints every access; the bench runs a copy made quiet
$(BUILD)/sram_model.v: $(KIT_SRAM_MODEL)
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

$(BUILD)/late_disable.f: $(LANE_RTL) tb_late_disable.sv $(DESIGN)
	mkdir -p $(BUILD)
	printf '%s\n' $(LANE_RTL) $(CURDIR)/tb_late_disable.sv > $@

clean:
	rm -rf $(BUILD)
