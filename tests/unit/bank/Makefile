# Bank slice with gated clocks against the ungated slice of the folded sources, four-state

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_bank
PDK_ROOT ?= /opt/pdk
SEED ?= 1
SIM_THREADS ?= 1
# The commit whose sources hold the slice without clock gates
FOLDED ?= 124c716
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LIBRARIES := $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v
DEFINES := FUNCTIONAL UNIT_DELAY=
RTL := $(addprefix $(ROOT)/rtl/,dml_clock_gate_scan.sv dml_sram.sv dml_bank.sv)

include $(ROOT)/tools/sim.mk

.PHONY: run mutant clean

run: $(BUILD)/bank.f
	$(call simulate_pinned,$<,tb_bank,$(SEED),$(LIBRARIES),$(DEFINES),$(SIM_THREADS)) +seed=$(SEED) > $(BUILD)/run_$(SEED).log 2>&1; \
	  status=$$?; tail -n 12 $(BUILD)/run_$(SEED).log; test $$status -eq 0
	grep -q "^bank bench: 1 passed, 0 failed" $(BUILD)/run_$(SEED).log

# The folded slice under other module names, so that both slices can sit in one bench. The kit model
# prints every access; the bench runs a copy made quiet.
$(BUILD)/folded/dml_bank_folded.sv $(BUILD)/folded/dml_sram_folded.sv &:
	mkdir -p $(BUILD)/folded
	git -C $(ROOT) show $(FOLDED):rtl/dml_bank.sv | sed 's/\<dml_bank\>/dml_bank_folded/; s/\<dml_sram\>/dml_sram_folded/' \
	  > $(BUILD)/folded/dml_bank_folded.sv
	git -C $(ROOT) show $(FOLDED):rtl/dml_sram.sv | sed 's/\<dml_sram\>/dml_sram_folded/' > $(BUILD)/folded/dml_sram_folded.sv
	grep -q 'dml_sram_folded u_sram' $(BUILD)/folded/dml_bank_folded.sv
	! grep -q 'clock_gate' $(BUILD)/folded/dml_bank_folded.sv $(BUILD)/folded/dml_sram_folded.sv

$(BUILD)/sram_model.v: $(KIT_SRAM_MODEL)
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

$(BUILD)/bank.f: $(RTL) $(BUILD)/folded/dml_bank_folded.sv $(BUILD)/sram_model.v tb_bank.sv
	printf '%s\n' $(RTL) $(BUILD)/folded/dml_sram_folded.sv $(BUILD)/folded/dml_bank_folded.sv \
	  $(BUILD)/sram_model.v $(CURDIR)/tb_bank.sv > $@

# Read data taken at the edge of the read itself, one edge early. The bench must fail on it; this
# target succeeds only when it does.
mutant: $(BUILD)/bank.f
	mkdir -p $(BUILD)/mutant
	sed 's/\.enable  (read_sampled)/.enable  (!csb \&\& web)/' $(ROOT)/rtl/dml_sram.sv > $(BUILD)/mutant/dml_sram.sv
	! cmp -s $(ROOT)/rtl/dml_sram.sv $(BUILD)/mutant/dml_sram.sv
	sed 's|^$(ROOT)/rtl/dml_sram.sv$$|$(BUILD)/mutant/dml_sram.sv|' $(BUILD)/bank.f > $(BUILD)/mutant/bank.f
	grep -q '^$(BUILD)/mutant/dml_sram.sv$$' $(BUILD)/mutant/bank.f
	$(call simulate_pinned,$(BUILD)/mutant/bank.f,tb_bank,$(SEED),$(LIBRARIES),$(DEFINES),$(SIM_THREADS)) +seed=$(SEED) \
	  > $(BUILD)/mutant/run_$(SEED).log 2>&1; tail -n 6 $(BUILD)/mutant/run_$(SEED).log
	grep -q "^bank bench: 0 passed, 1 failed" $(BUILD)/mutant/run_$(SEED).log

clean:
	rm -rf $(BUILD)
