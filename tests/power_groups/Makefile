# Power table on a small run folder, which must pass, and on faulty copies, which must fail

SHELL := /bin/bash
ROOT := $(abspath ../..)
PYTHON ?= python3
BUILD ?= $(ROOT)/build/power_groups

TABLE = $(PYTHON) $(ROOT)/flow/power_groups.py

# $(call faulty,FAULT,PATTERN): the table on the run with FAULT must exit 1 with PATTERN in its message
define faulty
	@$(PYTHON) fixture.py $(BUILD)/$(1) --fault $(1)
	@$(TABLE) $(BUILD)/$(1) --liberty $(BUILD)/$(1)/cells.lib --limits $(BUILD)/$(1)/limits.toml \
	  > $(BUILD)/$(1).log 2>&1; status=$$?; \
	echo "power-groups: $(1) exit $$status: $$(grep '^FAIL' $(BUILD)/$(1).log | head -n 1)"; \
	test $$status -eq 1 || { echo "power-groups: $(1) did not fail"; exit 1; }; \
	grep -q "^FAIL: .*$(2)" $(BUILD)/$(1).log || { echo "power-groups: $(1) lacks '$(2)'"; exit 1; }
endef

.PHONY: run
run:
	rm -rf $(BUILD) && mkdir -p $(BUILD)
	$(PYTHON) fixture.py $(BUILD)/whole
	$(TABLE) $(BUILD)/whole --liberty $(BUILD)/whole/cells.lib --limits $(BUILD)/whole/limits.toml \
	  | tee $(BUILD)/whole.log
	grep -q '^PASS' $(BUILD)/whole.log
	grep -Eq '^unwrapper tail and reference line +6 +2 +0.00 +0.04 ' $(BUILD)/whole.log
	grep -Eq '^port buffers +3 +0 ' $(BUILD)/whole.log
	grep -Eq '^clock tree: .*delay buffers 1 cells.*leaf buffers 1 cells' $(BUILD)/whole.log
	grep -Eq '^step: 0.13 mW' $(BUILD)/whole.log
	$(call faulty,unparsed,unreadable line)
	$(call faulty,unknown-unit,no unit is known for u_other)
	$(call faulty,total,power_mw is)
	$(call faulty,clock-kind,clock_power_mw is)
	$(call faulty,no-clock-log,clocks.log)
	$(call faulty,register-count,core_clk: 4 registers and macros traced)
	$(call faulty,not-in-netlist,_9_: not in the netlist)
	$(call faulty,no-macro-figure,no power.macro_mw)
	$(call faulty,no-activity,activity.tcl)
	$(call faulty,unwrap-stage,u_unwrap.u_gate_reference.u_cell: no stage of the unwrapper)
	$(call faulty,gate-cell,named as a clock gate)
	$(call faulty,lost-gate,a copy of the clock gate)
	$(call faulty,hold-back,does not drive the clock pin)
	$(call faulty,leaf-clock,core_leaf_0: a cell of the clock tree by its name)
	$(call faulty,port-buffer,a port buffer on no port)
	$(call faulty,port-path,scan_in_0__port_buffer: a port buffer on no port)
	@echo "power-groups: the whole run passes and every faulty copy fails"
