# GDS layer comparison: copies that must compare equal, edited copies and a release pair that must
# fail on their held layers, and inputs that must stop the comparison

SHELL := /bin/bash
ROOT := $(abspath ../..)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
# Release 1.1 against 1.2, whose spare islands change the base layers
BEFORE ?= $(ROOT)/build/eco1/flow/final.gds
AFTER ?= $(ROOT)/build/spares/flow/final.gds
BUILD ?= $(ROOT)/build/gds_layers
TOP ?= bagley_dml

BASE_LAYERS := nwell,pwell,dnwell,diff,tap,poly,licon1,li1,npc,nsdm,psdm,hvtp,areaid,cfom,cp1m,text
ALL_LAYERS := $(BASE_LAYERS),mcon,met1,via,met2,via2,met3,via3,met4,via4,met5,boundary,prBoundary
# What a fix routed on met1 to met3 leaves alone. The pin-access vias' li1 pads lie inside the cells'
# own li1, so li1 keeps its geometry even though its records change.
METAL_FIX_LAYERS := $(BASE_LAYERS),met4,via3,via4,met5,boundary,prBoundary
HELD ?= $(METAL_FIX_LAYERS)

comma := ,
COMPARE = $(GDS_PYTHON) $(ROOT)/flow/gds_layers.py --top $(TOP)
EDIT = $(GDS_PYTHON) gds_edit.py

# $(call compare,NAME,BEFORE,AFTER,HELD,STATUS): the comparison must exit with STATUS
define compare
	@start=$$(date +%s); \
	$(COMPARE) $(2) $(3) --unchanged $(4) > $(BUILD)/$(1).txt 2>&1; \
	status=$$?; \
	echo "gds-layers: $(1) exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -E '^(gds-layers|FAIL|Error)' $(BUILD)/$(1).txt; \
	test $$status -eq $(5) || { echo "gds-layers: $(1) should exit $(5)"; tail -n 5 $(BUILD)/$(1).txt; exit 1; }
endef

# $(call differing,NAME,LAYERS): exactly these layers differ in the table of NAME
define differing
	@found=$$(awk '/ differs/ {print $$1}' $(BUILD)/$(1).txt | sort | xargs); \
	test "$$found" = "$(2)" || { echo "gds-layers: $(1) differs on '$$found', not on '$(2)'"; exit 1; }
endef

.PHONY: run check clean

run:
	mkdir -p $(BUILD)
	$(call compare,same,$(AFTER),$(AFTER),$(ALL_LAYERS),0)
	$(call differing,same,)
	$(EDIT) dates $(AFTER) $(BUILD)/dates.gds
	! cmp -s $(AFTER) $(BUILD)/dates.gds
	$(call compare,dates,$(AFTER),$(BUILD)/dates.gds,$(ALL_LAYERS),0)
	$(call differing,dates,)
	$(EDIT) move $(AFTER) $(BUILD)/wire.gds --cell $(TOP) --layer 69/20
	$(call compare,wire,$(AFTER),$(BUILD)/wire.gds,$(ALL_LAYERS),1)
	$(call differing,wire,met2.drawing)
	$(EDIT) move $(AFTER) $(BUILD)/cell.gds --cell sky130_fd_sc_hd__inv_2 --layer 66/20 --distance 0.05
	$(call compare,cell,$(AFTER),$(BUILD)/cell.gds,$(ALL_LAYERS),1)
	$(call differing,cell,poly.drawing)
	$(call compare,release,$(BEFORE),$(AFTER),$(BASE_LAYERS),1)
	@grep -q '^FAIL: held layers differ: .*poly.drawing' $(BUILD)/release.txt || \
	  { echo "gds-layers: release does not report poly.drawing"; exit 1; }
	head -c 50000000 $(AFTER) > $(BUILD)/cut.gds
	$(call compare,cut,$(AFTER),$(BUILD)/cut.gds,$(ALL_LAYERS),2)
	$(call compare,top,$(AFTER),$(AFTER) --top no_such_cell,$(ALL_LAYERS),2)
	$(call compare,name,$(AFTER),$(AFTER),nwell$(comma)no_such_layer,2)
	$(call compare,missing,$(AFTER),$(BUILD)/missing.gds,$(ALL_LAYERS),2)
	rm -f $(addprefix $(BUILD)/,dates.gds wire.gds cell.gds cut.gds)
	@echo "gds-layers: PASS, equal copies pass, each edited copy and the release pair fail on their layers"

# One pair on the held layers, for a release's layout against the one before it
check:
	mkdir -p $(BUILD)
	$(COMPARE) $(BEFORE) $(AFTER) --unchanged $(HELD) | tee $(BUILD)/check.txt; exit $${PIPESTATUS[0]}

clean:
	rm -rf $(BUILD)
