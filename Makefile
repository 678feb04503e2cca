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

# The early check runs beside routing, and the four proofs side by side once the layouts are built,
# the metal-only fix's layout with its own. The ECO's and the spares' proofs share a reference, which
# is written first.
.PHONY: ci-layout ci-proofs
ci-layout:
	$(MAKE) synth place check-floorplan eco-src eco2-src
	$(MAKE) early > build/signoff/ci-early.log 2>&1 & early=$$!; \
	$(MAKE) ci-references > build/signoff/ci-references.log 2>&1 & references=$$!; \
	$(MAKE) route check-route final eco-final spares-final; layout=$$?; \
	wait $$early; status=$$?; wait $$references; written=$$?; \
	cat build/signoff/ci-early.log build/signoff/ci-references.log; \
	echo "ci: layouts exit $$layout, early check exit $$status, references exit $$written"; \
	test $$layout -eq 0 && test $$status -eq 0 && test $$written -eq 0
	$(MAKE) -j4 ci-proofs

# The proofs' references and the fix's synthesis, written beside routing
.PHONY: ci-references
ci-references:
	$(MAKE) $(EQUIV_REF)
	$(MAKE) eco2-synth
	$(MAKE) SYNTH_RTL="$(ECO_RTL)" EQUIV_REF=$(ECO_DIR)/equivalence/reference/ref.v $(ECO_DIR)/equivalence/reference/ref.v
	$(MAKE) SYNTH_RTL="$(ECO2_RTL)" EQUIV_REF=$(ECO2_DIR)/equivalence/reference/ref.v $(ECO2_DIR)/equivalence/reference/ref.v

ci-proofs: equivalence eco-ci spares-ci eco2-ci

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

# Release 1.1 is an ECO of release 1.0's layout. Its sources are release 1.0's with eco/'s patch, in
# a copy under build/ that the ECO's synthesis, benches and sign-off configuration read.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/counter-clear.patch
ECO_CONFIG := signoff/bagley_dml_eco1.toml
ECO_SOURCES := design.json $(shell find rtl tb model tests -type f -not -name '*.pyc')
ECO_RTL = $(addprefix $(ECO_SRC)/,$(SYNTH_RTL))
# The patch changes the register file (u_regs) alone
ECO_FLOW = $(MAKE) FLOW_ECO=1 FLOW_ECO_SCOPE=u_regs FLOW_RESULTS=$(ECO_DIR)/flow FLOW_NETLIST=$(ECO_DIR)/synth/bagley_dml.v

.PHONY: eco-src eco-synth eco-route eco-final eco-equivalence eco-ci eco-checks eco-model-test eco-unit \
  eco-bench eco-signoff

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCH) $(ECO_SOURCES) eco/design_json.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	touch $@

eco-synth: eco-src
	$(MAKE) synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)"

# The ECO on the released routed database, then the timing ECO and the final stage as for release 1.0
eco-route: final eco-synth
	$(ECO_FLOW) route

eco-final: eco-route
	$(ECO_FLOW) final

# The ECO's layout holds release 1.0's registers, so the proof takes release 1.0's synthesis hints
eco-equivalence: eco-final
	$(MAKE) equivalence SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)" NETLIST=$(ECO_DIR)/flow/final.v \
	  EQUIV_REF=$(ECO_DIR)/equivalence/reference/ref.v EQUIV_HINTS=$(SYNTH_DIR)/stages EQUIV_NAME=eco1

# What CI adds for the ECO: its layout through routing, the route check and equivalence
eco-ci: eco-route eco-equivalence
	$(ECO_FLOW) check-route

# The project's own checks on the ECO's layout; the scan chains are release 1.0's, whose list stays
eco-checks: eco-final
	$(ECO_FLOW) gds check-floorplan-routed check-clock-tree-routed check-route route-sdf
	$(MAKE) eco-equivalence
	$(MAKE) -C tests/xprop run RTL=$(abspath $(ECO_SRC))/rtl BUILD=$(abspath $(ECO_DIR))/xprop
	$(MAKE) -C tests/scan run NETLIST=$(abspath $(ECO_DIR))/flow/final.v BUILD=$(abspath $(ECO_DIR))/scan
	$(MAKE) -C tests/pulse netlist NETLIST=$(abspath $(ECO_DIR))/flow/final.v RTL=$(abspath $(ECO_SRC))/rtl \
	  BUILD=$(abspath $(ECO_DIR))/pulse

# Model, unit benches and sign-off's function groups on the patched copy
eco-model-test: eco-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/tests

eco-unit: eco-src
	for unit in $(UNITS); do $(MAKE) -C $(ECO_SRC)/tests/unit/$$unit run || exit 1; done

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage

eco-signoff: eco-checks
	$(SIGNOFF) run $(ECO_CONFIG)

# The ECO's new cells on the east end of the routed layout (runs/eco-1-cells.png), and their windows
.PHONY: eco-picture
eco-picture: eco-final
	FLOW_RESULTS=$(abspath $(ECO_DIR))/flow PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -log $(ECO_DIR)/flow/logs/eco_picture.log flow/eco_picture.tcl > /dev/null
	$(PYTHON) flow/eco_windows.py --before build/flow/final.def --after $(ECO_DIR)/flow/final.def \
	  --cells $(ECO_DIR)/flow/eco_cells.txt --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Hand-off views of release 1.1 from the ECO's layout, read back against the ECO's sign-off run
.PHONY: eco-handoff eco-handoff-check
ECO_HANDOFF = HANDOFF=$(ECO_DIR)/handoff HANDOFF_CHECK=$(ECO_DIR)/handoff_check HANDOFF_ARCS=$(ECO_DIR)/handoff_arcs
eco-handoff:
	$(ECO_FLOW) $(ECO_HANDOFF) views

eco-handoff-check:
	$(ECO_FLOW) $(ECO_HANDOFF) HANDOFF_SIGNOFF=build/signoff/bagley_dml-eco1/report.json \
	  CONFIG=$(ECO_CONFIG) handoff-check handoff-arcs

# Release 1.2 adds spare islands to release 1.1's routed layout. Its netlist of logic, sources and
# constraints are release 1.1's.
SPARES_DIR := build/spares
SPARES_CONFIG := signoff/bagley_dml_spares.toml
SPARES_FLOW = $(MAKE) FLOW_ECO=spares FLOW_RESULTS=$(SPARES_DIR)/flow FLOW_NETLIST=$(ECO_DIR)/synth/bagley_dml.v
SPARES_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: spares-route spares-final spares-equivalence spares-plan-check spares-ci spares-checks spares-signoff \
  spares-picture spares-handoff spares-handoff-check

spares-route: eco-final
	$(SPARES_FLOW) route

spares-final: spares-route
	$(SPARES_FLOW) final

# The spares are unloaded, so the proof and its hints are release 1.1's
spares-equivalence: spares-final
	$(MAKE) equivalence SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)" NETLIST=$(SPARES_DIR)/flow/final.v \
	  EQUIV_REF=$(ECO_DIR)/equivalence/reference/ref.v EQUIV_HINTS=$(SYNTH_DIR)/stages EQUIV_NAME=spares

# The spare plan on the final DEF: mix, reach, ties and chains, and its failing cases
spares-plan-check: spares-final spares-records
	$(MAKE) -C tests/spares run DEF=$(abspath $(SPARES_DIR))/flow/final.def \
	  CHAINS=$(abspath $(SPARES_DIR))/flow/chains.txt BUILD=$(abspath $(SPARES_DIR))/plan_check

# The released plan and chain record, through release 1.1's copies
.PHONY: spares-records
spares-records:
	$(ECO_FLOW) $(ECO_DIR)/flow/floorplan_plan.tcl $(ECO_DIR)/flow/chains.txt
	$(SPARES_FLOW) $(SPARES_DIR)/flow/floorplan_plan.tcl $(SPARES_DIR)/flow/chains.txt

# What CI adds for the spares: the spare stage through routing, the route check and equivalence
spares-ci: spares-route spares-equivalence
	$(SPARES_FLOW) check-route

# The project's own checks on the spares' layout; sources, scan chains and constraints are 1.1's
spares-checks: spares-final spares-records
	$(SPARES_FLOW) gds check-floorplan-routed check-clock-tree-routed check-route route-sdf
	$(MAKE) spares-equivalence spares-plan-check
	$(MAKE) -C tests/xprop run RTL=$(abspath $(ECO_SRC))/rtl BUILD=$(abspath $(SPARES_DIR))/xprop
	$(MAKE) -C tests/scan run NETLIST=$(abspath $(SPARES_DIR))/flow/final.v BUILD=$(abspath $(SPARES_DIR))/scan
	$(MAKE) -C tests/pulse netlist NETLIST=$(abspath $(SPARES_DIR))/flow/final.v RTL=$(abspath $(ECO_SRC))/rtl \
	  BUILD=$(abspath $(SPARES_DIR))/pulse

spares-signoff: spares-checks
	$(SIGNOFF) run $(SPARES_CONFIG)

# The spare islands on the whole routed layout (runs/spares.png), and the windows before and after
spares-picture: spares-final
	FLOW_RESULTS=$(abspath $(SPARES_DIR))/flow PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  FLOW_PICTURE=$(abspath $(SPARES_DIR))/flow/spares.png FLOW_PICTURE_AREA="0 0 4970 1105" FLOW_PICTURE_WIDTH=1400 \
	  openroad -gui -no_init -log $(SPARES_DIR)/flow/logs/spares_picture.log flow/eco_picture.tcl > /dev/null
	$(PYTHON) flow/eco_windows.py --before $(ECO_DIR)/flow/final.def --after $(SPARES_DIR)/flow/final.def \
	  --cells $(SPARES_DIR)/flow/eco_cells.txt --lef $(SPARES_LEF) build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Hand-off views of release 1.2 from the spares' layout, read back against its sign-off run
SPARES_HANDOFF = HANDOFF=$(SPARES_DIR)/handoff HANDOFF_CHECK=$(SPARES_DIR)/handoff_check \
  HANDOFF_ARCS=$(SPARES_DIR)/handoff_arcs
spares-handoff:
	$(SPARES_FLOW) $(SPARES_HANDOFF) views

spares-handoff-check:
	$(SPARES_FLOW) $(SPARES_HANDOFF) HANDOFF_SIGNOFF=build/signoff/bagley_dml-spares/report.json \
	  CONFIG=$(SPARES_CONFIG) handoff-check handoff-arcs

# Rerouted nets of the spare stage (flow/rerouted_nets.py), and the path behind the largest move of the
# Liberty models, release 1.2 against release 1.1: the fs_clk minimum period of the func model at ss,
# stage by stage, with the neighbours whose coupling moved. Both run on the hand-off views, so the two
# releases' views come first (make eco-handoff spares-handoff).
.PHONY: spares-rerouted spares-liberty-trace
TRACE_ARGS = TRACE_MODE=func TRACE_CORNER=ss_100C_1v60 TRACE_CLOCK=fs_clk
spares-rerouted: spares-final
	$(PYTHON) flow/rerouted_nets.py --before $(ECO_DIR)/flow/final.def --after $(SPARES_DIR)/flow/final.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(SPARES_LEF) \
	  $(SPARES_DIR)/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --summary-json $(SPARES_DIR)/rerouted.json > $(SPARES_DIR)/rerouted.txt
	head -n 4 $(SPARES_DIR)/rerouted.txt

spares-liberty-trace: spares-rerouted
	$(ECO_FLOW) $(TRACE_ARGS) liberty-trace
	$(SPARES_FLOW) $(TRACE_ARGS) liberty-trace
	$(PYTHON) flow/liberty_trace.py --before $(ECO_DIR)/flow/liberty_trace_func_ss_100C_1v60_fs_clk.txt \
	  --after $(SPARES_DIR)/flow/liberty_trace_func_ss_100C_1v60_fs_clk.txt --rerouted $(SPARES_DIR)/rerouted.json \
	  --def $(SPARES_DIR)/flow/final.def --spef-before $(ECO_DIR)/flow/views_handoff/bagley_dml_slow.spef \
	  --spef-after $(SPARES_DIR)/flow/views_handoff/bagley_dml_slow.spef > $(SPARES_DIR)/liberty_trace.txt
	cat $(SPARES_DIR)/liberty_trace.txt

# Release 1.3 serves byte and halfword reads as a metal-only change of release 1.2's layout. Its
# sources are release 1.1's with a second patch, in a copy under build/ as for the ECO.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/byte-reads.patch
ECO2_CONFIG := signoff/bagley_dml_eco2.toml
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(SYNTH_RTL))

.PHONY: eco2-src eco2-synth eco2-model-test eco2-unit eco2-bench

eco2-src: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: $(ECO2_PATCH) $(ECO_SRC)/.patched
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl tb model tests design.json) $(ECO2_SRC)/
	patch -p1 -s -d $(ECO2_SRC) < $(ECO2_PATCH)
	$(PYTHON) eco/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $(ECO2_DIR)/design.json
	touch $@

eco2-synth: eco2-src
	$(MAKE) synth SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_RTL="$(ECO2_RTL)"

eco2-model-test: eco2-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO2_SRC)/model/tests

eco2-unit: eco2-src
	for unit in $(UNITS); do $(MAKE) -C $(ECO2_SRC)/tests/unit/$$unit run || exit 1; done

eco2-bench: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,mutants,coverage

# The fix on release 1.2's routed layout, in metal alone (flow/eco_metal.tcl). Its netlist of logic is
# release 1.2's with the fix's pin moves, and the plan fixes the count of nets it may touch.
ECO2_NETS := 16
ECO2_FLOW = $(MAKE) FLOW_ECO=metal FLOW_ECO_NET_LIMIT=$(ECO2_NETS) FLOW_RESULTS=$(ECO2_DIR)/flow \
  FLOW_NETLIST=$(ECO_DIR)/synth/bagley_dml.v

.PHONY: eco2-route eco2-final eco2-equivalence eco2-ci eco2-checks eco2-signoff eco2-paths

eco2-route: spares-final
	$(ECO2_FLOW) route

eco2-final: eco2-route
	$(ECO2_FLOW) final

# The layout holds release 1.0's registers, so the proof takes release 1.0's synthesis hints. It reads
# the routed stage's netlist, which the final stage writes again unchanged (eco2-checks compares them).
eco2-equivalence: eco2-src
	$(ECO2_FLOW) $(ECO2_DIR)/flow/5_eco.v
	$(MAKE) SYNTH_RTL="$(ECO2_RTL)" EQUIV_REF=$(ECO2_DIR)/equivalence/reference/ref.v \
	  $(ECO2_DIR)/equivalence/reference/ref.v
	$(MAKE) equivalence SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_RTL="$(ECO2_RTL)" NETLIST=$(ECO2_DIR)/flow/5_eco.v \
	  EQUIV_REF=$(ECO2_DIR)/equivalence/reference/ref.v EQUIV_HINTS=$(SYNTH_DIR)/stages EQUIV_NAME=eco2

# Release 1.2's routed netlist against release 1.3's RTL must be found unequal (exit 1), not merely
# unproved, which shows that the proof above sees the fix
.PHONY: eco2-equivalence-released
eco2-equivalence-released: eco2-equivalence spares-final
	-$(MAKE) equivalence SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_RTL="$(ECO2_RTL)" NETLIST=$(SPARES_DIR)/flow/final.v \
	  EQUIV_REF=$(ECO2_DIR)/equivalence/reference/ref.v EQUIV_HINTS=$(SYNTH_DIR)/stages EQUIV_NAME=eco2_released
	grep -qx 'exit 1' build/equivalence/runs/eco2_released/result.txt
	grep -q 'Verdict: NOT-EQUIVALENT' build/equivalence/runs/eco2_released/eqcheck.out

# The changed paths' slack on release 1.2's layout and on the fix's
eco2-paths: eco2-route
	$(ECO2_FLOW) $(ECO2_DIR)/flow/5_eco_paths_released.txt
	paste -d '|' $(ECO2_DIR)/flow/5_eco_paths_released.txt $(ECO2_DIR)/flow/5_eco_paths.txt

# What CI adds for the fix: its layout through routing, the route check and equivalence. The spliced
# DEF comes first, then the routed stage's check and the proof run side by side.
.PHONY: eco2-ci-parts
eco2-ci: spares-final
	$(ECO2_FLOW) $(ECO2_DIR)/flow/5_eco.def
	$(MAKE) -j2 eco2-ci-parts

eco2-ci-parts: eco2-route eco2-equivalence
	$(ECO2_FLOW) check-route

# The released plan and chain record, through release 1.2's copies
.PHONY: eco2-records eco2-picture eco2-handoff eco2-handoff-check eco2-liberty-compare
eco2-records: spares-records
	$(ECO2_FLOW) $(ECO2_DIR)/flow/floorplan_plan.tcl $(ECO2_DIR)/flow/chains.txt

# The project's own checks on the fixed layout; scan chains and constraints are release 1.2's
eco2-checks: eco2-final eco2-records
	$(ECO2_FLOW) gds check-floorplan-routed check-clock-tree-routed check-route route-sdf
	$(MAKE) eco2-equivalence eco2-paths eco2-plan-check eco2-gds-compare
	cmp $(ECO2_DIR)/flow/5_eco.v $(ECO2_DIR)/flow/final.v
	$(MAKE) -C tests/xprop run RTL=$(abspath $(ECO2_SRC))/rtl BUILD=$(abspath $(ECO2_DIR))/xprop
	$(MAKE) -C tests/scan run NETLIST=$(abspath $(ECO2_DIR))/flow/final.v BUILD=$(abspath $(ECO2_DIR))/scan
	$(MAKE) -C tests/pulse netlist NETLIST=$(abspath $(ECO2_DIR))/flow/final.v RTL=$(abspath $(ECO2_SRC))/rtl \
	  BUILD=$(abspath $(ECO2_DIR))/pulse

# The spare plan on the fixed layout, with the fix's spares taken as used (listed, none with an input
# tied or open, and the reach that the unused ones leave), and the used-spare rule's failing cases
.PHONY: eco2-plan-check eco2-gds-compare
ECO2_FILE := eco/byte-reads.eco
eco2-plan-check: eco2-final eco2-records
	$(PYTHON) flow/spare_check.py --def $(ECO2_DIR)/flow/final.def --plan flow/spare_plan.tcl --lef $(SPARES_LEF) \
	  --chains $(ECO2_DIR)/flow/chains.txt --eco $(ECO2_FILE) > $(ECO2_DIR)/plan_check.txt; status=$$?; \
	cat $(ECO2_DIR)/plan_check.txt; test $$status -eq 0 && test "$$(tail -n 1 $(ECO2_DIR)/plan_check.txt)" = PASS
	$(MAKE) -C tests/spares used BUILD=$(abspath $(ECO2_DIR))/plan_check_cases

# The fixed layout's GDS against release 1.2's, layer by layer: the base layers, li1 and the upper
# metal must keep their geometry. Then the comparison's own failing cases.
eco2-gds-compare: eco2-final
	$(ECO2_FLOW) gds
	$(MAKE) -C tests/gds_layers check BEFORE=$(abspath $(SPARES_DIR))/flow/final.gds \
	  AFTER=$(abspath $(ECO2_DIR))/flow/final.gds BUILD=$(abspath $(ECO2_DIR))/gds_layers
	$(MAKE) -C tests/gds_layers run BUILD=$(abspath $(ECO2_DIR))/gds_layers_cases

eco2-signoff: eco2-checks
	$(SIGNOFF) run $(ECO2_CONFIG)

# The used spares and the touched nets' wires (runs/eco-2-slave.png, runs/eco-2-id.png)
ECO2_PICTURE = FLOW_RESULTS=$(abspath $(ECO2_DIR))/flow PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen
eco2-picture: eco2-final
	$(ECO2_PICTURE) FLOW_PICTURE=$(abspath $(ECO2_DIR))/flow/eco-2-slave.png FLOW_PICTURE_AREA="4760 1045 4850 1100" \
	  openroad -gui -no_init -log $(ECO2_DIR)/flow/logs/picture_slave.log flow/eco_metal_picture.tcl > /dev/null
	$(ECO2_PICTURE) FLOW_PICTURE=$(abspath $(ECO2_DIR))/flow/eco-2-id.png FLOW_PICTURE_AREA="4300 578 4365 615" \
	  openroad -gui -no_init -log $(ECO2_DIR)/flow/logs/picture_id.log flow/eco_metal_picture.tcl > /dev/null

# Hand-off views of release 1.3, read back against its sign-off run, and its Liberty models against
# release 1.2's: the AHB inputs' arcs may move, and any other figure beyond 1 ps fails the compare
ECO2_HANDOFF = HANDOFF=$(ECO2_DIR)/handoff HANDOFF_CHECK=$(ECO2_DIR)/handoff_check HANDOFF_ARCS=$(ECO2_DIR)/handoff_arcs
AHB_INPUTS := hsel|haddr.*|htrans.*|hwrite|hsize.*|hwdata.*|hready
eco2-handoff:
	$(ECO2_FLOW) $(ECO2_HANDOFF) views

eco2-handoff-check:
	$(ECO2_FLOW) $(ECO2_HANDOFF) HANDOFF_SIGNOFF=build/signoff/bagley_dml-eco2/report.json \
	  CONFIG=$(ECO2_CONFIG) handoff-check handoff-arcs

# Nets whose wiring differs from release 1.2's (flow/rerouted_nets.py), and the path behind the move of
# the hclk minimum period, release 1.3 against 1.2, stage by stage; both read the two releases' views
.PHONY: eco2-rerouted eco2-liberty-trace
eco2-rerouted: eco2-final
	$(PYTHON) flow/rerouted_nets.py --before $(SPARES_DIR)/flow/final.def --after $(ECO2_DIR)/flow/final.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(SPARES_LEF) \
	  $(ECO2_DIR)/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --summary-json $(ECO2_DIR)/rerouted.json > $(ECO2_DIR)/rerouted.txt
	head -n 4 $(ECO2_DIR)/rerouted.txt

ECO2_TRACE_ARGS = TRACE_MODE=func TRACE_CORNER=ss_100C_1v60 TRACE_CLOCK=hclk
eco2-liberty-trace: eco2-rerouted
	$(SPARES_FLOW) $(ECO2_TRACE_ARGS) liberty-trace
	$(ECO2_FLOW) $(ECO2_TRACE_ARGS) liberty-trace
	$(PYTHON) flow/liberty_trace.py --before $(SPARES_DIR)/flow/liberty_trace_func_ss_100C_1v60_hclk.txt \
	  --after $(ECO2_DIR)/flow/liberty_trace_func_ss_100C_1v60_hclk.txt --rerouted $(ECO2_DIR)/rerouted.json \
	  --def $(ECO2_DIR)/flow/final.def --spef-before $(SPARES_DIR)/flow/views_handoff/bagley_dml_slow.spef \
	  --spef-after $(ECO2_DIR)/flow/views_handoff/bagley_dml_slow.spef > $(ECO2_DIR)/liberty_trace.txt; \
	status=$$?; cat $(ECO2_DIR)/liberty_trace.txt; exit $$status

# The paths behind two ports' moves of the Liberty models, traced as the models time them: hrdata[2]'s
# clock to output (release 1.3 against 1.2; max and min, rise and fall at the port) and scan_in[3]'s
# setup and hold to core_clk (release 1.2 against 1.1). Both read the releases' views.
HRDATA2_TRACE_ARGS = TRACE_MODE=func TRACE_CORNER=ss_100C_1v60 TRACE_CLOCK=hclk TRACE_TO='hrdata[2]'
SCAN_IN3_TRACE_ARGS = TRACE_MODE=func TRACE_CORNER=ss_100C_1v60 TRACE_CLOCK=core_clk TRACE_FROM='scan_in[3]'
.PHONY: eco2-hrdata-trace spares-scan-in-trace
eco2-hrdata-trace: eco2-rerouted
	status=0; for delay in max min; do for edge in rise fall; do \
	  name=func_ss_100C_1v60_hclk_hrdata_2_$${delay}_$$edge; \
	  $(SPARES_FLOW) $(HRDATA2_TRACE_ARGS) TRACE_DELAY=$$delay TRACE_EDGE=$$edge liberty-trace > /dev/null && \
	  $(ECO2_FLOW) $(HRDATA2_TRACE_ARGS) TRACE_DELAY=$$delay TRACE_EDGE=$$edge liberty-trace > /dev/null || exit 1; \
	  echo "== $$name"; $(PYTHON) flow/liberty_trace.py --before $(SPARES_DIR)/flow/liberty_trace_$$name.txt \
	    --after $(ECO2_DIR)/flow/liberty_trace_$$name.txt --rerouted $(ECO2_DIR)/rerouted.json \
	    --def $(ECO2_DIR)/flow/final.def --floor 0.01 --load-floor 0.02 \
	    --spef-before $(SPARES_DIR)/flow/views_handoff/bagley_dml_slow.spef \
	    --spef-after $(ECO2_DIR)/flow/views_handoff/bagley_dml_slow.spef || status=1; \
	done; done > $(ECO2_DIR)/hrdata_trace.txt; cat $(ECO2_DIR)/hrdata_trace.txt; exit $$status

spares-scan-in-trace: spares-rerouted
	status=0; for delay in min max; do name=func_ss_100C_1v60_core_clk_scan_in_3_$$delay; \
	  $(ECO_FLOW) $(SCAN_IN3_TRACE_ARGS) TRACE_DELAY=$$delay liberty-trace > /dev/null && \
	  $(SPARES_FLOW) $(SCAN_IN3_TRACE_ARGS) TRACE_DELAY=$$delay liberty-trace > /dev/null || exit 1; \
	  echo "== $$name"; $(PYTHON) flow/liberty_trace.py --before $(ECO_DIR)/flow/liberty_trace_$$name.txt \
	    --after $(SPARES_DIR)/flow/liberty_trace_$$name.txt --rerouted $(SPARES_DIR)/rerouted.json \
	    --def $(SPARES_DIR)/flow/final.def --load-floor 0.05 \
	    --spef-before $(ECO_DIR)/flow/views_handoff/bagley_dml_slow.spef \
	    --spef-after $(SPARES_DIR)/flow/views_handoff/bagley_dml_slow.spef || status=1; \
	done > $(SPARES_DIR)/scan_in_trace.txt; cat $(SPARES_DIR)/scan_in_trace.txt; exit $$status

# The nets behind the other moves of the Liberty models: the hrdata flops' outputs and ports, and the
# scan_in[13] port net, release 1.2's slow SPEF against release 1.3's
ECO2_TRACED_NETS := hrdata_2__port_logic hrdata_3__port_logic hrdata_4__port_logic hrdata[2] hrdata[3] hrdata[4] \
  scan_in_13__port_buffered scan_in[13] clknet_leaf_2__000770_ clknet_leaf_3__000770_
.PHONY: eco2-spef-compare
eco2-spef-compare:
	$(PYTHON) flow/spef_compare.py $(SPARES_DIR)/flow/views_handoff/bagley_dml_slow.spef \
	  $(ECO2_DIR)/flow/views_handoff/bagley_dml_slow.spef $(ECO2_TRACED_NETS) | tee $(ECO2_DIR)/spef_compare.txt; \
	exit $${PIPESTATUS[0]}

eco2-liberty-compare:
	status=0; for model in $(subst :,_,$(VIEW_MODELS)); do echo "== $$model"; \
	  $(PYTHON) flow/liberty_compare.py $(SPARES_DIR)/handoff/bagley_dml_$$model.lib \
	    $(ECO2_DIR)/handoff/bagley_dml_$$model.lib --expected '$(AHB_INPUTS)' --list || status=1; \
	done > $(ECO2_DIR)/liberty_compare.txt; cat $(ECO2_DIR)/liberty_compare.txt; exit $$status

# Hand-off views of the finished layout into build/handoff, their read-back (handoff-check) and the
# Liberty models' port arcs against the flat netlist (handoff-arcs)
handoff: views

# The layouts from a clean checkout to GDS with the project's own checks on each, and the whole
# sign-off run of each configuration: release 1.0, its ECO (1.1), the spares (1.2) and the metal-only
# fix (1.3). Each sign-off run starts as soon as its layout is checked, beside the next layout, at most
# two at once, 25 minutes apart and with 22 GB free, and build/signoff/queue/memory.txt records the
# memory in use (runs/release-1.3.rst).
SIGNOFF_QUEUE = $(PYTHON) flow/signoff_queue.py --logs build/signoff/queue --signoff $(SIGNOFF) --make "$(MAKE)"
signoff:
	$(SIGNOFF_QUEUE) \
	  --step "gds check-floorplan check-floorplan-routed check-clock-tree-routed check-route equivalence route-sdf xprop scan-sim pulse-netlist:$(CONFIG)" \
	  --step "eco-checks:$(ECO_CONFIG)" --step "spares-checks:$(SPARES_CONFIG)" --step "eco2-checks:$(ECO2_CONFIG)"

clean:
	rm -rf build/synth build/flow build/signoff build/handoff build/handoff_check build/handoff_arcs $(ECO_DIR) $(SPARES_DIR) \
	  $(ECO2_DIR)
