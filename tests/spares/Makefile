# Spare plan check on the final DEF, which must pass, and on four mutants of it, which must fail

SHELL := /bin/bash
ROOT := $(abspath ../..)
PYTHON ?= python3
DEF ?= $(ROOT)/build/spares/flow/final.def
# The chain list beside the DEF, else the one the stitching wrote, which the ECOs keep
CHAINS ?= $(firstword $(wildcard $(dir $(DEF))chains.txt) $(ROOT)/build/flow/chains.txt)
PLAN ?= $(ROOT)/flow/spare_plan.tcl
LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
BUILD ?= $(ROOT)/build/spares/check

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

# $(call used_mutant,NAME,PATTERN): the check with the ECO on BUILD/eco/NAME.def must fail with the pattern
define used_mutant
	@start=$$(date +%s); \
	$(CHECK) --def $(BUILD)/eco/$(1).def --chains $(CHAINS) --eco $(ECO) > $(BUILD)/eco/$(1).log 2>&1; \
	status=$$?; \
	echo "spare-check: mutant $(1) exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep '^Violation' $(BUILD)/eco/$(1).log | head -n 5; \
	test $$status -eq 1 || { echo "spare-check: mutant $(1) did not fail"; exit 1; }; \
	grep -q "^Violation: $(2)" $(BUILD)/eco/$(1).log || \
	  { echo "spare-check: mutant $(1) lacks '$(2)'"; exit 1; }
endef

# $(call unread,NAME,ARGUMENTS): the check must stop on an input it cannot read, with exit 2
define unread
	@$(CHECK) $(2) > $(BUILD)/eco/$(1).log 2>&1; \
	status=$$?; \
	echo "spare-check: unread input $(1) exit $$status"; \
	grep '^Error' $(BUILD)/eco/$(1).log | head -n 2; \
	test $$status -eq 2 && grep -q '^Error: ' $(BUILD)/eco/$(1).log || \
	  { echo "spare-check: unread input $(1) did not stop the check"; exit 1; }
endef

.PHONY: run used synthetic clean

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
	rm -f $(addprefix $(BUILD)/,$(addsuffix .def,island floating chain prefix))
	@echo "spare-check: PASS, the final DEF passes and each mutant fails for its own reason"

# Spares that an ECO uses: the ECO's pin moves applied to the DEF must pass with --eco, and each
# used-spare mutant must fail for its own reason
ECO ?= $(ROOT)/eco/byte-reads.eco
USED_NAMES = $(shell awk '$$1 == "connect" && $$2 ~ /^spare_/ {print $$2}' $(ECO) | sort -u | wc -l)

used:
	mkdir -p $(BUILD)/eco
	start=$$(date +%s); \
	$(PYTHON) eco_def.py --def $(DEF) --eco $(ECO) --plan $(PLAN) $(addprefix --lef ,$(LEF)) \
	  --output $(BUILD)/eco && echo "spare-check: ECO and mutant DEFs written in $$(( $$(date +%s) - start )) s"
	start=$$(date +%s); \
	$(CHECK) --def $(BUILD)/eco/eco.def --chains $(CHAINS) --eco $(ECO) > $(BUILD)/eco/eco.log 2>&1; \
	status=$$?; \
	grep -E '^(Used|Reach left|Check: used|Violation)' $(BUILD)/eco/eco.log; \
	echo "spare-check: ECO DEF exit $$status in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(BUILD)/eco/eco.log)" = PASS
	@test $$(grep -c '^Used: ' $(BUILD)/eco/eco.log) -eq $(USED_NAMES) || \
	  { echo "spare-check: the ECO DEF does not list the $(USED_NAMES) spares of $(ECO) as used"; exit 1; }
	$(call used_mutant,used_tied,used: .* is left on tie net)
	$(call used_mutant,used_floating,used: .* floats)
	$(call used_mutant,used_unloaded,used: output .* which has no load)
	printf 'connect spare_i000_nor2_0 A\n' > $(BUILD)/eco/line.eco
	$(call unread,eco_line,--def $(BUILD)/eco/eco.def --eco $(BUILD)/eco/line.eco)
	printf 'connect no_such_instance A some_net\n' > $(BUILD)/eco/instance.eco
	$(call unread,eco_instance,--def $(BUILD)/eco/eco.def --eco $(BUILD)/eco/instance.eco)
	$(call unread,eco_missing,--def $(BUILD)/eco/eco.def --eco $(BUILD)/eco/missing.eco)
	head -n 1500000 $(BUILD)/eco/eco.def > $(BUILD)/eco/cut.def
	$(call unread,def_cut,--def $(BUILD)/eco/cut.def --eco $(ECO))
	rm -f $(addprefix $(BUILD)/eco/,$(addsuffix .def,eco used_tied used_floating used_unloaded cut))
	@echo "spare-check: PASS, the ECO DEF passes with its used spares and each used-spare mutant fails"

# The small layout of synthetic/, written by synthetic.py
synthetic:
	$(PYTHON) synthetic.py --plan $(PLAN) $(addprefix --lef ,$(LEF)) --output synthetic

clean:
	rm -rf $(BUILD)
