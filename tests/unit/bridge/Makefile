# Unit test of dml_ahb and dml_regs together

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_bridge
SEED ?= 1

RTL := $(addprefix $(ROOT)/rtl/,dml_pkg.sv dml_sync.sv dml_reset_sync.sv dml_clock_gate_scan.sv dml_ahb.sv dml_regs.sv) \
  $(ROOT)/tests/unit/cells/sky130_fd_sc_hd__sdlclkp_4.sv
VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module tb_bridge

.PHONY: run build mutant clean

run: build
	$(BUILD)/obj/Vtb_bridge +verilator+seed+$(SEED) | tee $(BUILD)/run_$(SEED).log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/run_$(SEED).log

build: $(BUILD)/obj/Vtb_bridge

$(BUILD)/obj/Vtb_bridge: $(RTL) tb_bridge.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(RTL) tb_bridge.sv > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

# The held read data reset with the core domain. An access whose acknowledge
# is already on its way to hclk when the core reset comes would then end OKAY
# with cleared data; the bench must fail, and this target succeeds only then.
mutant: $(RTL) tb_bridge.sv
	mkdir -p $(BUILD)/mutant
	sed 's/always_ff @(posedge clk) begin/always_ff @(posedge clk or negedge rst_n) begin if (!rst_n) read_data_held <= 0; else/' \
	  $(ROOT)/rtl/dml_ahb.sv > $(BUILD)/mutant/dml_ahb.sv
	! cmp -s $(ROOT)/rtl/dml_ahb.sv $(BUILD)/mutant/dml_ahb.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/mutant/obj $(filter-out %/dml_ahb.sv,$(RTL)) $(BUILD)/mutant/dml_ahb.sv \
	  tb_bridge.sv > $(BUILD)/mutant/build.log 2>&1 || (cat $(BUILD)/mutant/build.log; exit 1)
	$(BUILD)/mutant/obj/Vtb_bridge +verilator+seed+$(SEED) > $(BUILD)/mutant/run_$(SEED).log 2>&1 || true
	grep "FAIL\|passed" $(BUILD)/mutant/run_$(SEED).log | head -20
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(BUILD)/mutant/run_$(SEED).log

clean:
	rm -rf $(BUILD)
