# Spare plan check on the final DEF, which must pass, on four mutants of it, which must fail, and
# on a DEF cut short, which must stop it

SHELL := /bin/bash
ROOT := $(abspath ../..)
PYTHON ?= python3
DEF ?= $(ROOT)/build/flow/final.def
# The chain list that the stitching wrote beside the DEF
CHAINS ?= $(dir $(DEF))chains.txt
PLAN ?= $(ROOT)/flow/spare_plan.tcl
LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
BUILD ?= $(ROOT)/build/spares_check

CHECK = $(PYTHON) $(ROOT)/flow/spare_check.py --plan $(PLAN) $(addprefix --lef ,$(LEF))

# $(call mutant,NAME,CHAINS,PATTERN...): the check on BUILD/NAME.def must fail with each pattern
define mutant
	@start=$$(date +%s); \
	$(CHECK) --def $(BUILD)/$(1).def --chains $(2) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo "spare-check: mutant $(1) exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep '^Violation' $(BUILD)/$(1).log | head -n 5; \
	test $$status -eq 1 || { echo "spare-check: mutant $(1) did not fail"; exit 1; }; \
	for pattern in $(3) $(4); do \
	  grep -q "^Violation: $$pattern" $(BUILD)/$(1).log || \
	    { echo "spare-check: mutant $(1) lacks '$$pattern'"; exit 1; }; \
	done
endef

# $(call unread,NAME,ARGUMENTS): the check must stop on an input it cannot read, with exit 2
define unread
	@$(CHECK) $(2) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo "spare-check: unread input $(1) exit $$status"; \
	grep '^Error' $(BUILD)/$(1).log | head -n 2; \
	test $$status -eq 2 && grep -q '^Error: ' $(BUILD)/$(1).log || \
	  { echo "spare-check: unread input $(1) did not stop the check"; exit 1; }
endef

.PHONY: run synthetic clean

run:
	mkdir -p $(BUILD)
	start=$$(date +%s); \
	$(CHECK) --def $(DEF) --chains $(CHAINS) > $(BUILD)/final.log 2>&1; \
	status=$$?; \
	cat $(BUILD)/final.log | head -n 60; \
	echo "spare-check: final DEF exit $$status in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(BUILD)/final.log)" = PASS
	start=$$(date +%s); \
	$(PYTHON) mutate.py --def $(DEF) --plan $(PLAN) $(addprefix --lef ,$(LEF)) --chains $(CHAINS) \
	  --output $(BUILD) && echo "spare-check: mutants written in $$(( $$(date +%s) - start )) s"
	$(call mutant,island,$(CHAINS),'reach: ')
	@test $$(sed -n 's/^Check: reach: .* violations //p' $(BUILD)/island.log) -gt \
	  $$(sed -n 's/^Check: reach: .* violations //p' $(BUILD)/final.log) || \
	  { echo "spare-check: mutant island adds no reach violation"; exit 1; }
	$(call mutant,floating,$(CHAINS),'tie: .* floats')
	$(call mutant,chain,$(BUILD)/chains_chain.txt,'chain: .* shares net','chain: .* is in chain')
	$(call mutant,prefix,$(CHAINS),'prefix: .* a spare that lacks')
	head -n $$(( $$(wc -l < $(DEF)) / 2 )) $(DEF) > $(BUILD)/cut.def
	$(call unread,def_cut,--def $(BUILD)/cut.def --chains $(CHAINS))
	rm -f $(addprefix $(BUILD)/,$(addsuffix .def,island floating chain prefix cut))
	@echo "spare-check: PASS, the final DEF passes, each mutant fails for its own reason and a cut DEF stops the check"

# The small layout of synthetic/, written by synthetic.py
synthetic:
	$(PYTHON) synthetic.py --plan $(PLAN) $(addprefix --lef ,$(LEF)) --output synthetic

clean:
	rm -rf $(BUILD)
