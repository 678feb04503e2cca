# Equivalence of a netlist to the RTL: make equivalence [NETLIST=FILE], the routed netlist by default

NETLIST ?= build/flow/final.v
EQUIV_NAME ?= $(basename $(notdir $(NETLIST)))
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900
EQUIV_MEMORY ?= 8
EQUIV_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Gates as cells, and the layout's copies of them taken
EQUIV_CLOCK_GATES ?= as_cells
EQUIV_CLONED_GATES ?= allow

# Netlists that are proved through the synthesized netlist: that netlist against the RTL, then this
# one against it with the registers paired by name and the gates' copies paired as clones. Against the
# RTL, where registers are matched by behaviour, the copies find no partner.
EQUIV_THROUGH_SYNTH ?= $(if $(filter final,$(EQUIV_NAME)),yes)
EQUIV_SYNTH_NAME = $(basename $(notdir $(SYNTH_NETLIST)))

# The key in signoff/pending under which a miss of this proof may stand (the routed netlist's only).
# Only the exit status that the row names, as "(exit N)", passes under it.
EQUIV_PENDING ?= $(if $(filter final,$(EQUIV_NAME)),equivalence_routed)

# Functional mode: scan off and the test pins low
EQUIV_HELD ?= scan_en: 0, test_mode: 0

# The reads that may pass the end of their array, whose x the job lets take any value
EQUIV_PAST_END ?= first_pass mem sched

EQUIV_REF := build/equivalence/reference/ref.v

# Hints of the synthesis whose registers the netlist holds
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

# The netlist's copy loses the scan_out port, whose nets stay as plain wires on the chain ends
EQUIV_NO_SCAN_OUT = perl -0777 -pe 's{^(module\s+\w+\s*\()(.*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}mse; s{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;}{$${1}wire$$2 scan_out;}m'

# Reference without the scan outputs, which the RTL ties low and layout stitches to the chains:
# $(call write_reference,RTL files)
define write_reference
	mkdir -p $(@D)
	$(GATESYN) ref --top bagley_dml $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(1) \
	  > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
	if grep -E '^(z|undriven|latch|full_case|parallel_case|stop) ' $@.findings; then \
	  echo "equivalence: the reference holds values that the job cannot judge"; rm -f $@; exit 1; fi
	reads="$$(sed -n 's/.*this read of \([^ ]*\) can pass the end.*/\1/p' $@.findings | LC_ALL=C sort -u | xargs)"; \
	if [ "$$reads" != "$(strip $(sort $(EQUIV_PAST_END)))" ]; then \
	  echo "equivalence: reads past an end are '$$reads', the job allows for '$(strip $(sort $(EQUIV_PAST_END)))'"; \
	  rm -f $@; exit 1; fi
endef

$(EQUIV_REF): $(SYNTH_RTL) tools/eqcheck.mk
	$(call write_reference,$(SYNTH_RTL))

# One run of eqcheck: $(call prove,RUN NAME,JOB TEMPLATE,GOLDEN,CANDIDATE NETLIST).
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the run folder is
# the real one behind build/ and the inputs are copied one folder below it. A golden that is a netlist
# loses its scan_out port like the candidate.
define prove
	@set -e; \
	run="$$(mkdir -p build && cd build && pwd -P)/equivalence/runs/$(1)"; \
	rm -rf "$$run"; mkdir -p "$$run/in"; \
	cp $(EQUIV_REF).boxes "$$run/in/"; \
	$(if $(filter $(EQUIV_REF),$(3)),cp $(3) "$$run/in/ref.v"; cp -r $(EQUIV_HINTS) "$$run/in/st";, \
	  $(EQUIV_NO_SCAN_OUT) $(3) > "$$run/in/synth.v";) \
	$(EQUIV_NO_SCAN_OUT) $(4) > "$$run/in/net.v"; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|; s|,]|]|" \
	  -e "s|@CONSTANTS@|$(EQUIV_HELD)|" -e "s|@CLOCK_GATES@|$(EQUIV_CLOCK_GATES)|" \
	  -e "s|@CLONED_GATES@|$(EQUIV_CLONED_GATES)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@MEMORY@|$(EQUIV_MEMORY)|" $(2) > "$$run/job.yaml"; \
	echo "equivalence: $(4) against $(3) in $$run"; \
	cd "$$run"; \
	start=$$(date +%s); \
	status=0; \
	timeout $$(( $(EQUIV_WALL) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict="$$(grep -o 'Verdict: .*' eqcheck.out | tail -n 1)"; \
	printf 'netlist %s\ngolden %s\nexit %s\nwall %s s\n%s\n' "$(abspath $(4))" "$(abspath $(3))" $$status $$seconds "$$verdict" > result.txt; \
	echo "equivalence: exit $$status after $$seconds s"; \
	echo "$${verdict:-no verdict, see $$run/eqcheck.out}"; \
	if [ $$status -ne 0 ]; then \
	  echo "equivalence: FAIL (1 not equal, 2 no answer, 3 netlist refused, 4 job refused, 5 could not run, 124 timed out)"; \
	  listed="$$(sed -n 's/^$(EQUIV_PENDING) .*(exit \([0-9]*\)).*/\1/p' $(CURDIR)/signoff/pending)"; \
	  if [ -n "$(EQUIV_PENDING)" ] && [ "$$listed" = "$$status" ]; then \
	    echo "equivalence: exit $$status is the miss that signoff/pending lists ($(EQUIV_PENDING))"; exit 0; fi; \
	  if [ -n "$(EQUIV_PENDING)" ] && [ -n "$$listed" ]; then \
	    echo "equivalence: signoff/pending lists exit $$listed under $(EQUIV_PENDING), not exit $$status"; fi; \
	  exit 1; fi
endef

.PHONY: equivalence
ifneq ($(EQUIV_THROUGH_SYNTH),)
equivalence: $(EQUIV_REF) $(SYNTH_NETLIST) $(NETLIST) tools/eqcheck.yaml tools/eqcheck_netlists.yaml
	$(MAKE) equivalence NETLIST=$(SYNTH_NETLIST) EQUIV_NAME=$(EQUIV_SYNTH_NAME) EQUIV_THROUGH_SYNTH= EQUIV_PENDING=
	$(call prove,$(EQUIV_NAME),tools/eqcheck_netlists.yaml,$(SYNTH_NETLIST),$(NETLIST))
else
equivalence: $(EQUIV_REF) $(SYNTH_NETLIST) $(NETLIST) tools/eqcheck.yaml
	$(call prove,$(EQUIV_NAME),tools/eqcheck.yaml,$(EQUIV_REF),$(NETLIST))
endif

# Planted faults, which the proofs must reject: make equivalence-faulty [NETLIST=FILE]
# In a copy of the synthesized netlist a register's data pin moves onto another register's output,
# and the proof against the RTL must answer not equal (exit 1). In a copy of the routed netlist a copy
# of a gate takes the enable of another gate, and its proof must fail with that copy as the suspect.
# There eqcheck answers exit 2 (points left), as tools/eqcheck_netlists.yaml explains.
EQUIV_FAULTY_REGISTER ?= u_ahb.hrdata[0]$$_DFFE_PP_
EQUIV_FAULTY_SOURCE ?= u_ahb.hrdata[1]$$_DFFE_PP_
EQUIV_FAULTY_GATE ?= u_accum.u_gate_bus_acc.u_cell_copy_1
EQUIV_FAULTY_DONOR ?= u_accum.u_gate_bus_read.u_cell
EQUIV_FAULTY_DIR := build/equivalence/faulty

.PHONY: equivalence-faulty
equivalence-faulty: $(SYNTH_NETLIST) $(NETLIST)
	mkdir -p $(EQUIV_FAULTY_DIR)
	$(PYTHON) tests/equivalence/take_pin_net.py $(SYNTH_NETLIST) '$(EQUIV_FAULTY_REGISTER)' D \
	  '$(EQUIV_FAULTY_SOURCE)' Q $(EQUIV_FAULTY_DIR)/synth_faulty.v
	! $(MAKE) equivalence NETLIST=$(EQUIV_FAULTY_DIR)/synth_faulty.v EQUIV_NAME=synth_faulty \
	  EQUIV_THROUGH_SYNTH= EQUIV_PENDING=
	grep -q '^exit 1$$' build/equivalence/runs/synth_faulty/result.txt
	$(PYTHON) tests/equivalence/take_pin_net.py $(NETLIST) $(EQUIV_FAULTY_GATE) GATE $(EQUIV_FAULTY_DONOR) GATE \
	  $(EQUIV_FAULTY_DIR)/final_faulty.v
	! $(MAKE) equivalence NETLIST=$(EQUIV_FAULTY_DIR)/final_faulty.v EQUIV_NAME=final_faulty \
	  EQUIV_THROUGH_SYNTH=yes EQUIV_PENDING=
	grep -q '^exit [12]$$' build/equivalence/runs/final_faulty/result.txt
	grep -q 'suspect: $(EQUIV_FAULTY_GATE) ' build/equivalence/runs/final_faulty/eqcheck.out
	@echo "equivalence-faulty: both planted faults were rejected, as they must be"

# Release 2.0's synthesized netlist against release 1.3's RTL (the sources at the commit that folded
# release 1.3's patches in), each functional gate read as an enable: the gating changes no value at
# any port or register
RELEASE_1_3_RTL_COMMIT ?= d681993
RELEASE_1_3_RTL_DIR := build/equivalence/release-1.3
RELEASE_1_3_REF := $(RELEASE_1_3_RTL_DIR)/reference/ref.v

RELEASE_1_3_RTL = $(addprefix $(RELEASE_1_3_RTL_DIR)/,rtl/dml_pkg.sv \
  $(filter-out rtl/dml_pkg.sv,$(shell git ls-tree --name-only $(RELEASE_1_3_RTL_COMMIT) rtl/)))

# The head's two mends of the ingest and the accumulator go into those sources, so that the proof
# judges the gating alone
RELEASE_1_3_MENDS ?= tests/equivalence/release_1_3_mends.patch

$(RELEASE_1_3_RTL_DIR)/rtl/.written: $(RELEASE_1_3_MENDS)
	rm -rf $(RELEASE_1_3_RTL_DIR)/rtl && mkdir -p $(RELEASE_1_3_RTL_DIR)
	git archive --format=tar $(RELEASE_1_3_RTL_COMMIT) rtl | tar -x -C $(RELEASE_1_3_RTL_DIR)
	patch -d $(RELEASE_1_3_RTL_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(RELEASE_1_3_MENDS)
	touch $@

$(RELEASE_1_3_REF): $(RELEASE_1_3_RTL_DIR)/rtl/.written tools/eqcheck.mk
	$(call write_reference,$(RELEASE_1_3_RTL))

.PHONY: equivalence-release-1.3
equivalence-release-1.3: $(RELEASE_1_3_REF) $(SYNTH_NETLIST)
	$(MAKE) equivalence NETLIST=$(SYNTH_NETLIST) EQUIV_REF=$(RELEASE_1_3_REF) EQUIV_NAME=release_1_3 \
	  EQUIV_CLOCK_GATES=as_enables EQUIV_CLONED_GATES=refuse
