# Bagley-DML: model, bench, synthesis, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bagley_dml.toml

include tools/make.mk
include tools/flow.mk

.PHONY: test ci model-test cases unit pulse bench early signoff handoff clean

# What CI runs, and the README's test command: the layout goes through detailed routing, the routed
# stage's report is held to what signoff/pending lists, and the routed netlist is proved equal to the RTL
test: ci
ci: model-test bench synth place check-floorplan early route check-route final equivalence

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

cases:
	$(PYTHON) model/gen_cases.py

# Unit benches of the RTL
UNITS := bridge cordic ingest memory out unwrap
unit:
	for unit in $(UNITS); do $(MAKE) -C tests/unit/$$unit run || exit 1; done

# Clock controllers: two pulses per capture, no glitch on a mode change
pulse:
	$(MAKE) -C tests/pulse run

.PHONY: xprop scan-sim pulse-netlist

# Four-state reset simulation of the RTL: no control output is X once its reset has acted
xprop:
	$(MAKE) -C tests/xprop run

# Scan shift through every chain of the layout's netlist (NETLIST names another one)
scan-sim:
	$(MAKE) -C tests/scan run

# Clock controllers on the layout's netlist with delays at ss and ff
pulse-netlist:
	$(MAKE) -C tests/pulse netlist

# Sign-off groups that need only the sources, mutants and coverage included
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# Constraints and taps on the placed layout
early: $(FLOW_RESULTS)/2_2_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/2_2_place.def

# Hand-off views of the finished layout into build/handoff, their read-back (handoff-check) and the
# Liberty models' port arcs against the flat netlist (handoff-arcs)
handoff: views

# The layout from a clean checkout to GDS, the project's own checks on it, then every sign-off check
signoff: gds check-floorplan check-floorplan-routed check-clock-tree-routed check-route equivalence route-sdf
	$(MAKE) xprop scan-sim pulse-netlist
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/synth build/flow build/signoff build/handoff build/handoff_check build/handoff_arcs
