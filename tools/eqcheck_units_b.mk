# Proofs of the gated readout, CORDIC and output FIFO against the folded units, each gate read as
# an enable and scan_en held at 0:
#   make -f tools/eqcheck_units_b.mk units-b-equivalence   (or units-b-readout, -cordic, -out)
# Each unit sits in tests/unit/lane/UNIT_check.sv, which shows its data only under their valid.
# The folded units are taken from UNITS_B_FOLDED, the gated ones from UNITS_B_RTL.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
UNITS_B_FOLDED ?= 124c716
UNITS_B_DIR ?= build/units_b
UNITS_B_RTL ?= rtl
UNITS_B_THREADS ?= 4
UNITS_B_WALL ?= 1800
UNITS_B_MEMORY ?= 8
UNITS_B_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The folded output FIFO reads past the end of its storage, which the reference gives as x
UNITS_B_PAST_END_out := mem
UNITS_B_PAST_END_readout :=
UNITS_B_PAST_END_cordic :=

UNITS_B := readout cordic out
UNITS_B_FILES := dml_pkg.sv dml_readout.sv dml_cordic.sv dml_out.sv
UNITS_B_CHECKS := $(foreach unit,$(UNITS_B),tests/unit/lane/$(unit)_check.sv)

# Barred cells, as in the synthesis of the lane
UNITS_B_DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_* \
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* \
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* \
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*

.PHONY: units-b-equivalence $(addprefix units-b-,$(UNITS_B))
units-b-equivalence: $(addprefix units-b-,$(UNITS_B))

$(foreach unit,$(UNITS_B),$(eval units-b-$(unit): $(UNITS_B_DIR)/$(unit)/result.txt))

.SECONDARY: $(foreach unit,$(UNITS_B),$(UNITS_B_DIR)/$(unit)/ref.v $(UNITS_B_DIR)/$(unit)/net.v)

# Folded sources
$(UNITS_B_DIR)/folded/%.sv:
	mkdir -p $(@D)
	git show $(UNITS_B_FOLDED):rtl/$*.sv > $@

# Reference from the folded unit
$(UNITS_B_DIR)/%/ref.v: $(addprefix $(UNITS_B_DIR)/folded/,$(UNITS_B_FILES)) $(UNITS_B_CHECKS) tools/eqcheck_units_b.mk
	mkdir -p $(@D)
	$(GATESYN) ref --top $*_check --lib $(UNITS_B_LIBERTY) --threads $(UNITS_B_THREADS) \
	  --findings $@.findings -o $@ $(UNITS_B_DIR)/folded/dml_pkg.sv $(UNITS_B_DIR)/folded/dml_$*.sv \
	  tests/unit/lane/$*_check.sv \
	  > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
	if grep -E '^(z|undriven|latch|full_case|parallel_case|stop) ' $@.findings; then \
	  echo "units-b: the reference of $* holds values that the proof cannot judge"; rm -f $@; exit 1; fi
	reads="$$(sed -n 's/.*this read of \([^ ]*\) can pass the end.*/\1/p' $@.findings | LC_ALL=C sort -u | xargs)"; \
	if [ "$$reads" != "$(strip $(UNITS_B_PAST_END_$*))" ]; then \
	  echo "units-b: reads past an end in $* are '$$reads', the proof allows for '$(strip $(UNITS_B_PAST_END_$*))'"; \
	  rm -f $@; exit 1; fi

# Gated unit alone, registers kept under their names
$(UNITS_B_DIR)/%/net.v: $(addprefix $(UNITS_B_RTL)/,dml_clock_gate_scan.sv $(UNITS_B_FILES)) $(UNITS_B_CHECKS) \
  tools/eqcheck_units_b.mk
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(GATESYN) --top $*_check -D GATED --lib $(UNITS_B_LIBERTY) $(addprefix --dont-use ,$(UNITS_B_DONT_USE)) \
	  --registers keep --same-polarity --period 8888 --threads $(UNITS_B_THREADS) --stages $(@D)/stages \
	  -o $@ $(addprefix $(UNITS_B_RTL)/,dml_clock_gate_scan.sv dml_pkg.sv dml_$*.sv) tests/unit/lane/$*_check.sv \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	gates=$$(grep -c 'sky130_fd_sc_hd__sdlclkp_4 ' $@); \
	echo "units-b: $* synthesized with $$gates clock gates"; \
	test $$gates -gt 0

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the run
# folder is the real one and the inputs are copied one folder below it.
$(UNITS_B_DIR)/%/result.txt: $(UNITS_B_DIR)/%/ref.v $(UNITS_B_DIR)/%/net.v
	@set -e; \
	run="$$(cd $(@D) && pwd -P)/run"; \
	rm -rf "$$run" $@; mkdir -p "$$run/in"; \
	cp $(<D)/ref.v $(<D)/ref.v.boxes $(<D)/net.v "$$run/in/"; \
	cp -r $(<D)/stages "$$run/in/st"; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*_check'"; \
	  echo "verilog_design2_top: '$*_check'"; \
	  echo "liberty_files: ['$(UNITS_B_LIBERTY)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/st']"; \
	  echo "threads: $(UNITS_B_THREADS)"; \
	  echo "budget_wall_s: $(UNITS_B_WALL)"; \
	  echo "budget_rss_gb: $(UNITS_B_MEMORY)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eq.log'"; \
	  echo "trace_vcd: 'difference.vcd'"; } > "$$run/job.yaml"; \
	cd "$$run"; \
	start=$$(date +%s); \
	status=0; \
	timeout $$(( $(UNITS_B_WALL) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict="$$(grep -o 'Verdict: .*' eqcheck.out | tail -n 1)"; \
	printf 'unit %s\nexit %s\nwall %s s\n%s\n' $* $$status $$seconds "$$verdict" > result.txt; \
	echo "units-b: $* exit $$status after $$seconds s"; \
	echo "$${verdict:-no verdict, see $$run/eqcheck.out}"; \
	if [ $$status -ne 0 ]; then \
	  echo "units-b: $* FAIL (1 not equal, 2 no answer, 3 netlist refused, 4 job refused, 5 could not run, 124 timed out)"; \
	  exit 1; fi; \
	cp result.txt ../result.txt
