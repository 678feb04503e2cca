# Layout stages from the synthesized netlist to the placed database, the layout picture and the
# floorplan check. Include from the top Makefile or run with make -f tools/flow.mk.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/bagley_dml.v)
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 8
FLOW_CHECK_DEF ?= $(FLOW_RESULTS)/2_2_place.def
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
# Synthesis and the benches read the kit from the environment too
export PDK_ROOT FLOW_HOME
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT ?= klayout

SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_ENV = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_THREADS=$(FLOW_THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

.PHONY: floorplan place-global place-scan place timing groute-probe picture check-floorplan power-sources

$(FLOW_RESULTS)/views/$(SRAM_NAME).lef: $(FLOW_ROOT)/flow/sram_views.py
	$(PYTHON) $< $(SRAM_KIT)/lef/$(SRAM_NAME).lef $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib $(FLOW_RESULTS)/views

CELL_KIT = $(FLOW_HOME)/platforms/sky130hd
$(FLOW_RESULTS)/views/sky130_fd_sc_hd_merged.lef: $(FLOW_ROOT)/flow/cell_views.py
	mkdir -p $(FLOW_RESULTS)/views
	$(KLAYOUT) -zz -r $< -rd lef=$(CELL_KIT)/lef/sky130_fd_sc_hd_merged.lef -rd gds=$(CELL_KIT)/gds/sky130_fd_sc_hd.gds \
	  -rd out=$(abspath $@)

FLOW_COMMON = $(addprefix $(FLOW_ROOT)/flow/,settings.tcl procs.tcl)

floorplan: $(FLOW_RESULTS)/1_floorplan.odb

$(FLOW_RESULTS)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_RESULTS)/views/$(SRAM_NAME).lef \
    $(FLOW_RESULTS)/views/sky130_fd_sc_hd_merged.lef $(FLOW_COMMON) \
    $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl pdn.tcl scan_swap.tcl) $(FLOW_ROOT)/signoff/start/release-1.3-outline.def
	mkdir -p $(FLOW_RESULTS)/logs
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/1_floorplan.log $(FLOW_ROOT)/flow/floorplan.tcl

# Placement in three saved stages: global, scan-stitched and legal, repaired
place-global: $(FLOW_RESULTS)/2_1_place_global.odb
place-scan: $(FLOW_RESULTS)/2_1_place_stitched.odb
place: $(FLOW_RESULTS)/2_2_place.odb

$(FLOW_RESULTS)/1_floorplan.def: $(FLOW_RESULTS)/1_floorplan.odb ;
$(FLOW_RESULTS)/2_2_place.def: $(FLOW_RESULTS)/2_2_place.odb ;

$(FLOW_RESULTS)/2_1_place_global.odb: $(FLOW_RESULTS)/1_floorplan.odb $(FLOW_SDC) $(FLOW_COMMON) \
    $(FLOW_ROOT)/flow/place_global.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/2_1_place_global.log \
	  $(FLOW_ROOT)/flow/place_global.tcl

$(FLOW_RESULTS)/2_1_place_stitched.odb: $(FLOW_RESULTS)/2_1_place_global.odb $(FLOW_COMMON) \
    $(addprefix $(FLOW_ROOT)/flow/,place_scan.tcl scan_stitch.tcl)
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/2_1_place_stitched.log \
	  $(FLOW_ROOT)/flow/place_scan.tcl

# The spare islands join the stitched placement, and each later stage checks its spares against
# the record that placement writes
FLOW_SPARES = $(addprefix $(FLOW_ROOT)/flow/,spare_plan.tcl spare_count.tcl)

$(FLOW_RESULTS)/2_2_place.odb: $(FLOW_RESULTS)/2_1_place_stitched.odb $(FLOW_SDC) $(FLOW_COMMON) \
    $(FLOW_ROOT)/flow/place.tcl $(FLOW_ROOT)/flow/spares.tcl $(FLOW_SPARES)
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/2_2_place.log $(FLOW_ROOT)/flow/place.tcl

# Setup timing of the placed design in each mode
timing: $(FLOW_RESULTS)/2_2_place_timing.txt

$(FLOW_RESULTS)/2_2_place_timing.txt: $(FLOW_RESULTS)/2_2_place.odb $(wildcard constraints/*.sdc) $(FLOW_COMMON) \
    $(FLOW_ROOT)/flow/report_timing.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/2_2_place_timing.log \
	  $(FLOW_ROOT)/flow/report_timing.tcl

# Recovery path and buffer tree of a reset synchronizer on the placed database (RESET_SYNC, the fs
# side's by default), or on the database that RESET_DB names
RESET_SYNC ?= u_rst_fifo_fs
RESET_DB ?= $(FLOW_RESULTS)/2_2_place.odb
RESET_NAME = $(RESET_SYNC)_$(basename $(notdir $(RESET_DB)))
.PHONY: reset-path
reset-path: $(RESET_DB) $(FLOW_ROOT)/flow/reset_path.tcl
	$(FLOW_ENV) FLOW_RESET_DB=$(abspath $(RESET_DB)) FLOW_RESET_SYNC=$(RESET_SYNC) \
	  FLOW_RESET_REPORT=$(abspath $(FLOW_RESULTS))/reset_path_$(RESET_NAME).txt \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/reset_path_$(RESET_NAME).log \
	  $(FLOW_ROOT)/flow/reset_path.tcl > /dev/null || { tail -n 20 $(FLOW_RESULTS)/logs/reset_path_$(RESET_NAME).log; exit 1; }
	tail -n 2 $(FLOW_RESULTS)/reset_path_$(RESET_NAME).txt

# Global routing of the placed design as a probe of congestion, and its map over the layout
groute-probe: $(FLOW_RESULTS)/2_3_groute_probe.png

$(FLOW_RESULTS)/2_3_groute_probe.odb: $(FLOW_RESULTS)/2_2_place.odb $(FLOW_COMMON) \
    $(FLOW_ROOT)/flow/groute_probe.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/2_3_groute_probe.log \
	  $(FLOW_ROOT)/flow/groute_probe.tcl

# laypnr draws no pictures: openroad reads the DEF and the probe's gcell figures
$(FLOW_RESULTS)/2_3_groute_probe.png: $(FLOW_RESULTS)/2_3_groute_probe.odb $(FLOW_ROOT)/flow/congestion_picture.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init \
	  -log $(FLOW_RESULTS)/logs/2_3_groute_probe_picture.log $(FLOW_ROOT)/flow/congestion_picture.tcl

power-sources: $(FLOW_RESULTS)/1_floorplan.odb
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/power_sources.log $(FLOW_ROOT)/flow/power_sources.tcl

# laypnr draws no pictures: openroad reads the placed DEF
picture: $(FLOW_RESULTS)/placed.png

$(FLOW_RESULTS)/placed.png: $(FLOW_RESULTS)/2_2_place.odb $(FLOW_ROOT)/flow/picture.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -log $(FLOW_RESULTS)/logs/picture.log \
	  $(FLOW_ROOT)/flow/picture.tcl

# Checks the placed DEF, or the one named by FLOW_CHECK_DEF
check-floorplan:
	$(FLOW_ENV) FLOW_CHECK_DEF=$(abspath $(FLOW_CHECK_DEF)) $(OPENROAD) -exit -no_init \
	  -log $(FLOW_RESULTS)/logs/check_floorplan.log $(FLOW_ROOT)/flow/check_floorplan.tcl

# The same check on the final layout, with utilization and density reported only
.PHONY: check-floorplan-routed
check-floorplan-routed: $(FLOW_RESULTS)/final.def
	$(FLOW_ENV) FLOW_CHECK_DEF=$(abspath $<) FLOW_CHECK_STAGE=routed $(OPENROAD) -exit -no_init \
	  -log $(FLOW_RESULTS)/logs/check_floorplan_routed.log $(FLOW_ROOT)/flow/check_floorplan.tcl

# Gate-level simulation inputs: the placed netlist, and its SDF at the slow and fast corners with
# wires estimated from placement
SIM_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
SIM_CORNER_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

.PHONY: place-netlist place-sdf
place-netlist: $(FLOW_RESULTS)/2_2_place.v
place-sdf: $(foreach corner,$(SIM_CORNERS),$(FLOW_RESULTS)/2_2_place_$(corner).sdf)

$(FLOW_RESULTS)/2_2_place.v: $(FLOW_RESULTS)/2_2_place.odb $(FLOW_COMMON) $(FLOW_ROOT)/flow/write_netlist.tcl
	$(FLOW_ENV) FLOW_NETLIST_DB=$(abspath $<) FLOW_NETLIST_OUT=$(abspath $@) $(LAYPNR) -exit -no_init \
	  -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/2_2_place_netlist.log $(FLOW_ROOT)/flow/write_netlist.tcl

$(FLOW_RESULTS)/2_2_place_%.sdf: $(FLOW_RESULTS)/2_2_place.odb $(FLOW_SDC) $(FLOW_COMMON) \
    $(FLOW_ROOT)/tests/pulse/write_sdf.tcl
	$(FLOW_ENV) PULSE_DB=$(abspath $<) PULSE_LIB=$(call SIM_CORNER_LIB,$*) PULSE_SDF=$(abspath $@) \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/2_2_place_sdf_$*.log \
	  $(FLOW_ROOT)/tests/pulse/write_sdf.tcl

# The routed netlist's SDF at the slow and fast corners, on each corner's extracted parasitics
SIM_CORNER_SPEF = $(FLOW_RESULTS)/final_$(if $(findstring ss_,$(1)),slow,fast).spef

.PHONY: route-sdf
route-sdf: $(foreach corner,$(SIM_CORNERS),$(FLOW_RESULTS)/final_$(corner).sdf)

$(FLOW_RESULTS)/final_%.sdf: $(FLOW_RESULTS)/6_final.odb $(FLOW_SDC) $(FLOW_COMMON) \
    $(FLOW_ROOT)/tests/pulse/write_sdf.tcl
	$(FLOW_ENV) PULSE_DB=$(abspath $<) PULSE_LIB=$(call SIM_CORNER_LIB,$*) PULSE_SDF=$(abspath $@) \
	  PULSE_SPEF=$(abspath $(call SIM_CORNER_SPEF,$*)) \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/final_sdf_$*.log \
	  $(FLOW_ROOT)/tests/pulse/write_sdf.tcl

# Clock trees and repair with propagated clocks, then the tree check
FLOW_ROUTE_COMMON = $(FLOW_COMMON) $(addprefix $(FLOW_ROOT)/flow/,settings_route.tcl scenes.tcl) $(FLOW_SPARES)
FLOW_MODE_SDC = $(addprefix $(FLOW_ROOT)/constraints/,func.sdc shift.sdc capture.sdc test_pins.sdc common.sdc crossings.sdc)

.PHONY: cts check-clock-tree
cts: $(FLOW_RESULTS)/3_cts.odb

$(FLOW_RESULTS)/3_cts.odb: $(FLOW_RESULTS)/2_2_place.odb $(FLOW_MODE_SDC) $(FLOW_ROUTE_COMMON) $(FLOW_ROOT)/flow/cts.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/3_cts.log \
	  $(FLOW_ROOT)/flow/cts.tcl

check-clock-tree: $(FLOW_RESULTS)/3_cts.odb $(FLOW_ROOT)/flow/check_clock_tree.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/3_cts_clock_tree.log \
	  $(FLOW_ROOT)/flow/check_clock_tree.tcl

# Global routing with repair on its parasitics and antenna repair
.PHONY: groute
groute: $(FLOW_RESULTS)/4_groute.odb

$(FLOW_RESULTS)/4_groute.odb: $(FLOW_RESULTS)/3_cts.odb $(FLOW_ROUTE_COMMON) $(FLOW_ROOT)/flow/groute.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/4_groute.log \
	  $(FLOW_ROOT)/flow/groute.tcl

# Detailed routing, a timing ECO on the routed database, then decap and fill with the final DEF,
# netlist and parasitics
.PHONY: droute route final gds views check-route route-picture
droute: $(FLOW_RESULTS)/5_route.odb
route: $(FLOW_RESULTS)/5_eco.odb
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_groute.odb $(FLOW_ROUTE_COMMON) $(FLOW_ROOT)/flow/droute.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/5_route.log \
	  $(FLOW_ROOT)/flow/droute.tcl

$(FLOW_RESULTS)/5_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_ROUTE_COMMON) $(FLOW_ROOT)/flow/eco.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/5_eco.log \
	  $(FLOW_ROOT)/flow/eco.tcl


$(FLOW_RESULTS)/5_eco_checks.txt $(FLOW_RESULTS)/5_eco_slack.txt: $(FLOW_RESULTS)/5_eco.odb ;

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_eco.odb $(FLOW_ROUTE_COMMON) $(FLOW_ROOT)/flow/final.tcl
	$(FLOW_ENV) FLOW_ROUTED_DB=$(abspath $<) FLOW_FINAL_FILL=1 \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/6_final.log $(FLOW_ROOT)/flow/final.tcl

$(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.v: $(FLOW_RESULTS)/6_final.odb ;

# The tree check on the final database, one session per corner on that corner's SPEF, then one table
# of both. Every session runs, so that a miss at one corner still leaves the other's figures.
CLOCK_TREE_CORNERS ?= slow fast
CLOCK_TREE_REPORT = $(FLOW_RESULTS)/6_final_clock_tree_$(1).txt
CLOCK_TREE_TABLE = $(FLOW_RESULTS)/6_final_clock_tree.txt

.PHONY: check-clock-tree-routed
check-clock-tree-routed: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/check_clock_tree.tcl \
    $(FLOW_ROOT)/flow/clock_tree_table.py
	rm -f $(CLOCK_TREE_TABLE) $(foreach corner,$(CLOCK_TREE_CORNERS),$(call CLOCK_TREE_REPORT,$(corner)))
	status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  $(FLOW_ENV) FLOW_CHECK_CLOCK_DB=$(abspath $<) FLOW_CHECK_CLOCK_CORNERS=$$corner \
	    FLOW_CHECK_CLOCK_PARASITICS=spef FLOW_CHECK_CLOCK_SPEF=$(abspath $(FLOW_RESULTS))/final_$$corner.spef \
	    FLOW_CHECK_CLOCK_REPORT=$(abspath $(FLOW_RESULTS))/6_final_clock_tree_$$corner.txt \
	    $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/6_final_clock_tree_$$corner.log \
	    $(FLOW_ROOT)/flow/check_clock_tree.tcl || status=1; \
	done; \
	$(PYTHON) $(FLOW_ROOT)/flow/clock_tree_table.py --out $(CLOCK_TREE_TABLE) \
	  $(foreach corner,$(CLOCK_TREE_CORNERS),$(call CLOCK_TREE_REPORT,$(corner))) || status=1; \
	exit $$status

# The routed stage's own check: constraints, macros, supplies, wiring, router violations, antennas
# and slack
check-route: $(FLOW_RESULTS)/5_eco_checks.txt $(FLOW_RESULTS)/5_eco_slack.txt
	$(PYTHON) $(FLOW_ROOT)/flow/check_stage.py --routed $^

# KLayout merges the cells' and the macro's GDS into the final DEF
gds: $(FLOW_RESULTS)/final.gds

$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/final.def $(FLOW_ROOT)/flow/gds_merge.py
	$(KLAYOUT) -zz -r $(FLOW_ROOT)/flow/gds_merge.py -rd def=$(abspath $<) -rd out=$(abspath $@) -rd top=bagley_dml \
	  -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(abspath $(FLOW_RESULTS)/views/sky130_fd_sc_hd_merged.lef) $(abspath $(FLOW_RESULTS)/views/$(SRAM_NAME).lef)" \
	  -rd gds="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM_NAME).gds" \
	  > $(FLOW_RESULTS)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_RESULTS)/logs/gds.log; exit 1; }
	tail -n 1 $(FLOW_RESULTS)/logs/gds.log

# Hand-off: the signed-off GDS, the LEF abstract, the Liberty models and the SDCs of each mode at
# each corner, each written in a session of its own, the netlist and the SPEFs
HANDOFF ?= build/handoff
HANDOFF_VIEWS = $(FLOW_RESULTS)/views_handoff
VIEW_MODELS ?= func:ss_100C_1v60 func:tt_025C_1v80 func:ff_n40C_1v95 shift:ss_100C_1v60 shift:ff_n40C_1v95 \
  capture:ss_100C_1v60 capture:ff_n40C_1v95
# Port delays in the SDCs hold the clock arrivals at their corner, so there is one SDC for each model
VIEW_SCENES ?= func:ss_100C_1v60 func:tt_025C_1v80 func:ff_n40C_1v95 shift:ss_100C_1v60 shift:ff_n40C_1v95 \
  capture:ss_100C_1v60 capture:ff_n40C_1v95
VIEW_LIBS = $(foreach model,$(VIEW_MODELS),$(HANDOFF)/bagley_dml_$(subst :,_,$(model)).lib)
VIEW_SDCS = $(foreach scene,$(VIEW_SCENES),$(HANDOFF)/bagley_dml_$(subst :,_,$(scene)).sdc)
# Mode and corner of a view's stem, such as func_ss_100C_1v60
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

views: $(HANDOFF)/bagley_dml.gds $(HANDOFF)/bagley_dml.lef $(VIEW_LIBS) $(VIEW_SDCS) $(HANDOFF)/bagley_dml.v \
    $(foreach corner,slow typical fast,$(HANDOFF)/bagley_dml_$(corner).spef)

# The GDS that sign-off reads
$(HANDOFF)/bagley_dml.gds: $(FLOW_RESULTS)/final.gds
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/bagley_dml.v: $(FLOW_RESULTS)/final.v
	mkdir -p $(HANDOFF) && cp $< $@

# openroad extracts the hand-off SPEFs from the final DEF with the kit's via resistance: laypnr's
# extraction of the same layout read 70 to 95 ps less setup slack than sign-off's
HANDOFF_SPEFS = $(foreach corner,slow typical fast,$(HANDOFF_VIEWS)/bagley_dml_$(corner).spef)

$(HANDOFF_VIEWS)/bagley_dml_%.spef: $(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/views/$(SRAM_NAME).lef \
    $(FLOW_ROUTE_COMMON) $(FLOW_ROOT)/flow/views_spef.tcl
	mkdir -p $(HANDOFF_VIEWS)
	$(FLOW_ENV) FLOW_VIEW_RC=$* $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(FLOW_RESULTS)/logs/views_spef_$*.log $(FLOW_ROOT)/flow/views_spef.tcl

$(HANDOFF)/bagley_dml_%.spef: $(HANDOFF_VIEWS)/bagley_dml_%.spef
	mkdir -p $(HANDOFF) && cp $< $@

.PRECIOUS: $(HANDOFF_VIEWS)/bagley_dml_%.spef $(HANDOFF_VIEWS)/%.sdc $(HANDOFF_VIEWS)/%.arrivals \
  $(HANDOFF_VIEWS)/%.credits

$(HANDOFF_VIEWS)/bagley_dml.abstract.lef: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/views.tcl
	$(FLOW_ENV) FLOW_VIEW=lef FLOW_HANDOFF=$(abspath $(HANDOFF)) $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(FLOW_RESULTS)/logs/views_lef.log $(FLOW_ROOT)/flow/views.tcl

$(HANDOFF)/bagley_dml.lef: $(HANDOFF_VIEWS)/bagley_dml.abstract.lef $(FLOW_ROOT)/flow/abstract_supplies.py
	mkdir -p $(HANDOFF) && $(PYTHON) $(FLOW_ROOT)/flow/abstract_supplies.py $< $@

# write_timing_model runs twice, with propagated and with ideal clocks, and the generator takes the
# arcs of the reset bounds from the second: the writer leaves out their exceptions (LPN-0006)
$(HANDOFF)/bagley_dml_%.lib: $(FLOW_RESULTS)/6_final.odb $(HANDOFF_SPEFS) $(FLOW_MODE_SDC) $(FLOW_ROUTE_COMMON) \
    $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/liberty_bounds.py $(FLOW_ROOT)/flow/handoff_sdc.py
	$(FLOW_ENV) FLOW_VIEW=liberty FLOW_VIEW_MODE=$(call view_mode,$*) FLOW_VIEW_CORNER=$(call view_corner,$*) \
	  FLOW_HANDOFF=$(abspath $(HANDOFF)) $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(FLOW_RESULTS)/logs/views_$*.log $(FLOW_ROOT)/flow/views.tcl
	mkdir -p $(HANDOFF) && $(PYTHON) $(FLOW_ROOT)/flow/liberty_bounds.py --model $(HANDOFF_VIEWS)/$*.lib \
	  --ideal $(HANDOFF_VIEWS)/$*_ideal.lib --constraints $(FLOW_ROOT)/constraints/$(call view_mode,$*).sdc --output $@

# The timer writes back each mode's constraints as read on the final layout with the ports' credits
# for the shared clock path, and the generator puts the clock arrivals and the credits into the port
# delays and the constraints' reasons above the exceptions
$(HANDOFF_VIEWS)/%.sdc $(HANDOFF_VIEWS)/%.arrivals $(HANDOFF_VIEWS)/%.credits: $(FLOW_RESULTS)/6_final.odb \
    $(HANDOFF_SPEFS) $(FLOW_MODE_SDC) $(FLOW_ROUTE_COMMON) $(FLOW_ROOT)/flow/views.tcl
	$(FLOW_ENV) FLOW_VIEW=sdc FLOW_VIEW_MODE=$(call view_mode,$*) FLOW_VIEW_CORNER=$(call view_corner,$*) \
	  FLOW_HANDOFF=$(abspath $(HANDOFF)) $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(FLOW_RESULTS)/logs/views_sdc_$*.log $(FLOW_ROOT)/flow/views.tcl

$(HANDOFF)/bagley_dml_%.sdc: $(HANDOFF_VIEWS)/%.sdc $(HANDOFF_VIEWS)/%.arrivals $(HANDOFF_VIEWS)/%.credits \
    $(FLOW_MODE_SDC) $(FLOW_ROOT)/flow/handoff_sdc.py
	mkdir -p $(HANDOFF) && $(PYTHON) $(FLOW_ROOT)/flow/handoff_sdc.py --mode $(call view_mode,$*) \
	  --corner $(call view_corner,$*) --constraints $(FLOW_ROOT)/constraints/$(call view_mode,$*).sdc \
	  --written $(HANDOFF_VIEWS)/$*.sdc --arrivals $(HANDOFF_VIEWS)/$*.arrivals \
	  --credits $(HANDOFF_VIEWS)/$*.credits --output $@

# Read-back of the views: the abstract into an empty database, the Liberty models, the GDS in
# KLayout, and each SDC timed on the netlist and SPEF against the sign-off run's slack
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_SIGNOFF ?= build/signoff_timing/report.json
HANDOFF_TOLERANCE ?= 0.005
HANDOFF_CHECK_ENV = $(FLOW_ENV) FLOW_HANDOFF=$(abspath $(HANDOFF)) FLOW_CHECK_DIR=$(abspath $(HANDOFF_CHECK))

.PHONY: handoff-check
handoff-check: views $(FLOW_ROOT)/flow/handoff_check.tcl $(FLOW_ROOT)/flow/handoff_check.py $(FLOW_ROOT)/flow/gds_check.py
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_CHECK_ENV) FLOW_CHECK_VIEW=lef $(LAYPNR) -exit -no_init -log $(HANDOFF_CHECK)/lef.log \
	  $(FLOW_ROOT)/flow/handoff_check.tcl > /dev/null || { tail -n 20 $(HANDOFF_CHECK)/lef.log; exit 1; }
	$(HANDOFF_CHECK_ENV) FLOW_CHECK_VIEW=liberty $(LAYPNR) -exit -no_init -log $(HANDOFF_CHECK)/liberty.log \
	  $(FLOW_ROOT)/flow/handoff_check.tcl > /dev/null || { tail -n 20 $(HANDOFF_CHECK)/liberty.log; exit 1; }
	$(KLAYOUT) -zz -r $(FLOW_ROOT)/flow/gds_check.py -rd gds=$(abspath $(HANDOFF)/bagley_dml.gds) -rd top=bagley_dml \
	  -rd out=$(abspath $(HANDOFF_CHECK))/gds.txt > $(HANDOFF_CHECK)/gds.log 2>&1 || { tail -n 20 $(HANDOFF_CHECK)/gds.log; exit 1; }
	for scene in $(subst :,_,$(VIEW_SCENES)); do for constraints in handoff project; do \
	  mode=$${scene%%_*}; corner=$${scene#*_}; log=$(HANDOFF_CHECK)/timing_$${scene}_$$constraints.log; \
	  $(HANDOFF_CHECK_ENV) FLOW_CHECK_VIEW=timing FLOW_CHECK_MODE=$$mode FLOW_CHECK_CORNER=$$corner \
	    FLOW_CHECK_SDC=$$constraints $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $$log \
	    $(FLOW_ROOT)/flow/handoff_check.tcl > /dev/null || { tail -n 20 $$log; exit 1; }; \
	done; done
	$(PYTHON) $(FLOW_ROOT)/flow/handoff_check.py --handoff $(HANDOFF) --check-dir $(HANDOFF_CHECK) \
	  --signoff $(HANDOFF_SIGNOFF) --config $(CONFIG) --tolerance $(HANDOFF_TOLERANCE) \
	  --models $(subst :,_,$(VIEW_MODELS)) --scenes $(subst :,_,$(VIEW_SCENES))

# Port arcs of each Liberty model against the flat netlist, both under the hand-off SDC of the model's
# mode and corner: the netlist on its SPEF, and the model in a wrapper whose ports go straight to its
# pins. A model optimistic beyond HANDOFF_TOLERANCE fails, unless flow/handoff_arcs_gaps.txt lists it.
HANDOFF_ARCS ?= build/handoff_arcs
HANDOFF_ARCS_GAPS ?= $(FLOW_ROOT)/flow/handoff_arcs_gaps.txt
HANDOFF_ARCS_ENV = $(FLOW_ENV) FLOW_HANDOFF=$(abspath $(HANDOFF)) FLOW_CHECK_DIR=$(abspath $(HANDOFF_ARCS))

.PHONY: handoff-arcs
handoff-arcs: views $(FLOW_ROOT)/flow/handoff_arcs.tcl $(FLOW_ROOT)/flow/handoff_arcs.py $(HANDOFF_ARCS_GAPS)
	rm -rf $(HANDOFF_ARCS) && mkdir -p $(HANDOFF_ARCS)
	$(PYTHON) $(FLOW_ROOT)/flow/handoff_arcs.py wrapper --netlist $(HANDOFF)/bagley_dml.v --sdc $(VIEW_SDCS) \
	  --out $(HANDOFF_ARCS)
	for scene in $(subst :,_,$(VIEW_MODELS)); do for side in flat model; do \
	  mode=$${scene%%_*}; corner=$${scene#*_}; log=$(HANDOFF_ARCS)/$${scene}_$$side.log; \
	  $(HANDOFF_ARCS_ENV) FLOW_ARCS_SIDE=$$side FLOW_CHECK_MODE=$$mode FLOW_CHECK_CORNER=$$corner \
	    $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $$log $(FLOW_ROOT)/flow/handoff_arcs.tcl > /dev/null \
	    || { tail -n 20 $$log; exit 1; }; \
	done; done
	$(PYTHON) $(FLOW_ROOT)/flow/handoff_arcs.py judge --arcs-dir $(HANDOFF_ARCS) --scenes $(subst :,_,$(VIEW_MODELS)) \
	  --gaps $(HANDOFF_ARCS_GAPS) --tolerance $(HANDOFF_TOLERANCE) --output $(HANDOFF_ARCS)/arcs.txt

# laypnr draws no pictures: openroad reads the final DEF
route-picture: $(FLOW_RESULTS)/routed.png

$(FLOW_RESULTS)/routed.png: $(FLOW_RESULTS)/final.def $(FLOW_ROOT)/flow/route_picture.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -log $(FLOW_RESULTS)/logs/route_picture.log \
	  $(FLOW_ROOT)/flow/route_picture.tcl

# The worst path inside one clock of one mode at one corner, read as the Liberty model reads it
# (flow/liberty_trace.tcl), for flow/liberty_trace.py to compare between two layouts. It reads the
# final database and the views' SPEF and model, which 'views' writes; a missing input stops it.
# TRACE_TO (an output port) or TRACE_FROM (an input port) traces that port's path instead, with
# TRACE_DELAY max or min and TRACE_EDGE rise or fall at the port.
TRACE_MODE ?= func
TRACE_CORNER ?= ss_100C_1v60
TRACE_CLOCK ?= fs_clk
TRACE_FROM ?=
TRACE_TO ?=
TRACE_DELAY ?= max
TRACE_EDGE ?=
TRACE_PORT_NAME = $(subst [,_,$(subst ],,$(TRACE_FROM)$(TRACE_TO)))
TRACE_NAME = $(TRACE_MODE)_$(TRACE_CORNER)_$(TRACE_CLOCK)$(if $(TRACE_PORT_NAME),_$(TRACE_PORT_NAME)_$(TRACE_DELAY)$(if \
  $(TRACE_EDGE),_$(TRACE_EDGE)))
.PHONY: liberty-trace
liberty-trace:
	$(FLOW_ENV) FLOW_TRACE_MODE=$(TRACE_MODE) FLOW_TRACE_CORNER=$(TRACE_CORNER) FLOW_TRACE_CLOCK=$(TRACE_CLOCK) \
	  FLOW_TRACE_FROM='$(TRACE_FROM)' FLOW_TRACE_TO='$(TRACE_TO)' FLOW_TRACE_DELAY=$(TRACE_DELAY) \
	  FLOW_TRACE_EDGE=$(TRACE_EDGE) \
	  FLOW_TRACE_REPORT=$(abspath $(FLOW_RESULTS))/liberty_trace_$(TRACE_NAME).txt \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/liberty_trace_$(TRACE_NAME).log \
	  $(FLOW_ROOT)/flow/liberty_trace.tcl > /dev/null || { tail -n 20 $(FLOW_RESULTS)/logs/liberty_trace_$(TRACE_NAME).log; exit 1; }

# The clock-path slew check on the final database: the SDCs' clock-path limit on every pin of the
# clock network, in every timing mode, one session per Liberty corner. By default each corner reads
# the hand-off parasitics of its extraction corner; CLOCK_SLEW_PARASITICS=flow reads the final
# stage's own SPEFs instead, which exist for ss and ff only. Every session runs, so that a miss at one
# corner still leaves the others' figures.
CLOCK_SLEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_SLEW_PARASITICS ?= handoff
clock_slew_rc = $(if $(findstring ss_,$(1)),slow,$(if $(findstring tt_,$(1)),typical,fast))
clock_slew_spef = $(if $(filter flow,$(CLOCK_SLEW_PARASITICS)),$(FLOW_RESULTS)/final_$(call clock_slew_rc,$(1)).spef,$(HANDOFF_VIEWS)/bagley_dml_$(call clock_slew_rc,$(1)).spef)

.PHONY: check-clock-slew
check-clock-slew: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/check_clock_slew.tcl \
    $(if $(filter flow,$(CLOCK_SLEW_PARASITICS)),,$(foreach corner,$(CLOCK_SLEW_CORNERS),$(call clock_slew_spef,$(corner))))
	rm -f $(foreach corner,$(CLOCK_SLEW_CORNERS),$(FLOW_RESULTS)/6_final_clock_slew_$(corner).txt)
	status=0; \
	$(foreach corner,$(CLOCK_SLEW_CORNERS),$(FLOW_ENV) FLOW_CHECK_SLEW_DB=$(abspath $<) FLOW_CHECK_SLEW_CORNER=$(corner) \
	  FLOW_CHECK_SLEW_SPEF=$(abspath $(call clock_slew_spef,$(corner))) \
	  FLOW_CHECK_SLEW_REPORT=$(abspath $(FLOW_RESULTS))/6_final_clock_slew_$(corner).txt \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/logs/6_final_clock_slew_$(corner).log \
	  $(FLOW_ROOT)/flow/check_clock_slew.tcl || status=1;) \
	cat $(foreach corner,$(CLOCK_SLEW_CORNERS),$(FLOW_RESULTS)/6_final_clock_slew_$(corner).txt) || status=1; \
	exit $$status
