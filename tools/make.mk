# Tool commands and the synthesis target, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 8
SYNTH_RTL ?= rtl/dml_pkg.sv $(filter-out rtl/dml_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_NETLIST := $(SYNTH_DIR)/bagley_dml.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/area.txt

include tools/eqcheck.mk
