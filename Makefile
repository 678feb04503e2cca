# Bagley-DML: model, bench, synthesis, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bagley_dml.toml

include tools/make.mk
include tools/flow.mk

.PHONY: test ci model-test cases unit pulse bench early signoff handoff clean

# What CI runs, and the README's test command: the layout goes through detailed routing, the routed
# stage's report is held to what signoff/pending lists, the routed netlist is proved equal to the RTL,
# and the clock network's slew is held to the SDCs' clock-path limit at ss on the final stage's own
# parasitics
test: ci

# The bench groups run beside the layout, in a folder of their own, so that CI stays within its time
CI_BENCH_OUT := build/signoff/ci-bench
ci: model-test
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_BENCH_OUT) \
	  > build/signoff/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) ci-layout; layout=$$?; \
	wait $$bench; status=$$?; \
	cat build/signoff/ci-bench.log; \
	echo "ci: layout exit $$layout, bench groups exit $$status"; \
	test $$layout -eq 0 && test $$status -eq 0

# The early check and the proof's reference are written beside routing; the proof follows the layout
.PHONY: ci-layout
ci-layout:
	$(MAKE) synth place check-floorplan
	$(MAKE) early > build/signoff/ci-early.log 2>&1 & early=$$!; \
	$(MAKE) $(EQUIV_REF) > build/signoff/ci-references.log 2>&1 & references=$$!; \
	$(MAKE) route check-route final; layout=$$?; \
	wait $$early; status=$$?; wait $$references; written=$$?; \
	cat build/signoff/ci-early.log build/signoff/ci-references.log; \
	echo "ci: layout exit $$layout, early check exit $$status, reference exit $$written"; \
	test $$layout -eq 0 && test $$status -eq 0 && test $$written -eq 0
	$(MAKE) check-clock-slew CLOCK_SLEW_PARASITICS=flow CLOCK_SLEW_CORNERS=ss_100C_1v60 \
	  > build/signoff/ci-clock-slew.log 2>&1 & slew=$$!; \
	$(MAKE) equivalence; proved=$$?; \
	wait $$slew; status=$$?; \
	cat build/signoff/ci-clock-slew.log; \
	echo "ci: equivalence exit $$proved, clock-path slew exit $$status"; \
	test $$proved -eq 0 && test $$status -eq 0

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

cases:
	$(PYTHON) model/gen_cases.py

# Unit benches of the RTL
UNITS := bank bridge cordic fs_reset ingest lane late_disable lockstep memory out unwrap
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

# The spare plan on the final layout (mix, reach, ties, chains and the spares' share), and its
# failing cases
.PHONY: spares-plan-check
spares-plan-check: $(FLOW_RESULTS)/final.def
	$(MAKE) -C tests/spares run DEF=$(abspath $(FLOW_RESULTS))/final.def CHAINS=$(abspath $(FLOW_RESULTS))/chains.txt \
	  BUILD=$(abspath build/spares_check)

# Hand-off views of the finished layout into build/handoff, their read-back (handoff-check) and the
# Liberty models' port arcs against the flat netlist (handoff-arcs)
handoff: views

# The layout from a clean checkout to GDS with the project's own checks, then the whole sign-off run.
# Release 1.3's layouts come first: sign-off's frozen group compares the outline and pins with its
# final DEF.
# The queue records the memory in use in build/signoff/queue/memory.txt.
SIGNOFF_QUEUE = $(PYTHON) flow/signoff_queue.py --logs build/signoff/queue --signoff $(SIGNOFF) --make "$(MAKE)"
signoff:
	$(SIGNOFF_QUEUE) \
	  --step "release-1.3-layouts gds check-floorplan check-floorplan-routed check-clock-tree-routed check-clock-slew check-route equivalence route-sdf xprop scan-sim pulse-netlist:$(CONFIG)"

# The released layouts are built from their release commits. Release 1.3's chain (release 1.0's
# layout, its ECO, the spare islands and the metal-only fix) is taken from the release commit's
# committed files into a folder of its own, built there to its four final DEFs, and each DEF's digest
# is compared with the released one (runs/release-1.3.rst, "The four layouts are rebuilt").
RELEASE_1_3 := fa7fc76
RELEASE_1_3_DIR := build/release-1.3
RELEASE_1_3_DEFS := build/flow/final.def build/eco1/flow/final.def build/spares/flow/final.def \
  build/eco2/flow/final.def
RELEASE_1_3_DIGESTS := dadba34c84645e02e821fe691b8c73e08954cdf918a11cad14e395b72d494295 \
  4fa2e7aa52266dcfea48de36cf05971f4a6f35bbfa6f8e2b790f8cc01b463e79 \
  1d71310dd2467cab86ef37572bff24b138d0946d9270946a6419e9f36323012f \
  86d7183390d963e026e52335901307da0743ec0ce660248a4cf3b5237af9a34a
# Release 2.0 keeps release 1.3's outline, ports, pins and pin order. Sign-off's frozen group holds
# the layout to a DEF of release 1.3's outline and pins alone, written from its final DEF by
# flow/def_outline.py; the target writes it again from the rebuilt layout and compares.
RELEASE_1_3_OUTLINE := signoff/start/release-1.3-outline.def
.PHONY: release-1.3-layouts
release-1.3-layouts:
	rm -rf $(RELEASE_1_3_DIR) && mkdir -p $(RELEASE_1_3_DIR)
	git archive --format=tar $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_DIR)
	$(MAKE) -C $(RELEASE_1_3_DIR) final eco-final spares-final eco2-final
	set -o pipefail; cd $(RELEASE_1_3_DIR) && set -- $(RELEASE_1_3_DIGESTS) && \
	  for def in $(RELEASE_1_3_DEFS); do echo "$$1  $$def"; shift; done \
	  | sha256sum -c - | tee ../release-1.3-digests.txt
	$(PYTHON) flow/def_outline.py $(RELEASE_1_3_DIR)/build/eco2/flow/final.def --output $(RELEASE_1_3_DIR)-outline.def
	diff $(RELEASE_1_3_OUTLINE) $(RELEASE_1_3_DIR)-outline.def

# Power of a sign-off run by unit and by kind, checked against the run's figures (runs/power-1.3.rst).
# REPORT_DIR names the run's folder; the cell Liberty only gives pin directions and the supply.
.PHONY: power-groups
POWER_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
power-groups:
	@test -n "$(REPORT_DIR)" || { echo "power-groups: REPORT_DIR names no run folder"; exit 1; }
	$(PYTHON) flow/power_groups.py $(REPORT_DIR) --liberty $(POWER_LIBERTY)

# Decap of the final layout, and the droop of a supply step in mA (DROOP_STEP_MA, as power-groups
# gives it) if the decap alone carried it for one core_clk period
.PHONY: decap-droop
DROOP_DEF ?= build/flow/final.def
decap-droop:
	@test -n "$(DROOP_STEP_MA)" || { echo "decap-droop: DROOP_STEP_MA gives no step"; exit 1; }
	$(PYTHON) flow/decap_droop.py $(DROOP_DEF) --step-ma $(DROOP_STEP_MA) --time-ns 8.888

clean:
	rm -rf build/synth build/flow build/signoff build/handoff build/handoff_check build/handoff_arcs build/spares_check
