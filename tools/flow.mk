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
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3

SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_ENV = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_THREADS=$(FLOW_THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

.PHONY: floorplan place-global place-scan place timing groute-probe picture check-floorplan power-sources

$(FLOW_RESULTS)/views/$(SRAM_NAME).lef: $(FLOW_ROOT)/flow/sram_views.py
	$(PYTHON) $< $(SRAM_KIT)/lef/$(SRAM_NAME).lef $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib $(FLOW_RESULTS)/views

FLOW_COMMON = $(addprefix $(FLOW_ROOT)/flow/,settings.tcl procs.tcl)

floorplan: $(FLOW_RESULTS)/1_floorplan.odb

$(FLOW_RESULTS)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_RESULTS)/views/$(SRAM_NAME).lef $(FLOW_COMMON) \
    $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl pdn.tcl scan_swap.tcl)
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

$(FLOW_RESULTS)/2_2_place.odb: $(FLOW_RESULTS)/2_1_place_stitched.odb $(FLOW_SDC) $(FLOW_COMMON) \
    $(FLOW_ROOT)/flow/place.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/2_2_place.log $(FLOW_ROOT)/flow/place.tcl

# Setup timing of the placed design in each mode
timing: $(FLOW_RESULTS)/2_2_place_timing.txt

$(FLOW_RESULTS)/2_2_place_timing.txt: $(FLOW_RESULTS)/2_2_place.odb $(wildcard constraints/*.sdc) $(FLOW_COMMON) \
    $(FLOW_ROOT)/flow/report_timing.tcl
	$(FLOW_ENV) $(LAYPNR) -exit -no_init -log $(FLOW_RESULTS)/logs/2_2_place_timing.log \
	  $(FLOW_ROOT)/flow/report_timing.tcl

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
