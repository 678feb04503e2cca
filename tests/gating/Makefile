# Gated-flop list: small netlists that must pass or fail (failures.tsv), and the list of a whole netlist

SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/gating
PYTHON ?= python3
CHECK := $(PYTHON) $(ROOT)/flow/gate_list.py
NETLIST ?= $(ROOT)/build/synth/bagley_dml.v
REASONS ?= $(ROOT)/flow/gate_reasons.txt

.PHONY: run netlist netlist-folded clean

run:
	mkdir -p $(BUILD)
	$(CHECK) good.v --reasons reasons.txt --table $(BUILD)/good.tsv > $(BUILD)/good.log
	grep -q '^GATE LIST PASS' $(BUILD)/good.log
	grep -q 'u_unit.u_gate_data  *2 clock pins' $(BUILD)/good.log
	@set -e; count=0; while IFS=$$'\t' read -r name message; do \
	  if $(CHECK) $$name.v --reasons reasons.txt --table $(BUILD)/$$name.tsv > $(BUILD)/$$name.log; then \
	    echo "$$name.v: the check passed"; exit 1; fi; \
	  grep -qF "$$message" $(BUILD)/$$name.log || { echo "$$name.v: failed for another reason"; cat $(BUILD)/$$name.log; exit 1; }; \
	  echo "$$name.v: $$(grep 'GATE LIST FAIL' $(BUILD)/$$name.log)"; count=$$((count + 1)); \
	done < failures.tsv; \
	echo "gating: good.v passes, $$count bad netlists fail as they should"

# The 2.0 reasons alone: every data register must sit behind a functional gate
netlist:
	mkdir -p $(BUILD)
	$(CHECK) $(NETLIST) --reasons $(REASONS) --table $(BUILD)/gate_list.tsv

# The folded RTL has no functional gate, so its data registers take the reason of folded_reasons.txt
netlist-folded:
	mkdir -p $(BUILD)
	$(CHECK) $(NETLIST) --reasons $(REASONS) --reasons folded_reasons.txt --table $(BUILD)/gate_list_folded.tsv

clean:
	rm -rf $(BUILD)
