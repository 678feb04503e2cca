# Proofs of the clock-gated units against the folded sources, one unit at a time:
#   make -f tools/eqcheck_units.mk units-equivalence     (or unit-equivalence-UNIT, UNIT in EQUNIT_NAMES)

SHELL := /bin/bash
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PDK_ROOT ?= /opt/pdk

# The commit that holds the folded sources, without clock gates
EQUNIT_FOLDED ?= 124c716
EQUNIT_DIR ?= build/equivalence_units

# The head's two mends of the ingest and the accumulator, applied to a copy of the folded sources, so
# that those units' proofs judge the clock gates alone
EQUNIT_MENDS ?= tests/equivalence/release_1_3_mends.patch
EQUNIT_SOURCES := $(EQUNIT_DIR)/folded

EQUNIT_THREADS ?= 4
EQUNIT_WALL ?= 900
EQUNIT_MEMORY ?= 8
EQUNIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUNIT_LIBERTY := $(EQUNIT_CELLS) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EQUNIT_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

EQUNIT_NAMES := bank ingest accum sram sram32

# Per unit: top, parameters, boxes, golden and candidate sources, clocks, resets held for the
# first ticks, and the reads past an array end whose x the job lets take any value.
# The bank slice is proved with its macro wrapper as a box at its pins; the macro and read data
# clocks inside the wrapper are the sram units' proofs, and tests/unit/bank runs them on the kit model.
bank_TOP := dml_bank
bank_FLAGS := -G SLOT=1 -G BANK=2 --blackbox dml_sram
bank_GOLDEN := dml_sram.sv dml_bank.sv
bank_CANDIDATE := rtl/dml_clock_gate_scan.sv rtl/dml_sram.sv rtl/dml_bank.sv
bank_CLOCKS := 'clk'
bank_RESETS := rst_n: 0
bank_PAST_END :=

# The macro wrapper's proof reads tests/equivalence/sram_port0.sv for the macro, the kit model's
# port 0 at the clock edge, so that a clock gate in front of it can be judged, and
# tests/equivalence/dml_sram_observed.sv, which shows the read data two cycles after a read.
sram_TOP := dml_sram_observed
sram_FLAGS :=
sram_SYNTH_FLAGS := --mem-max-bits 16384
sram_LIBERTY := $(EQUNIT_CELLS)
sram_GOLDEN := dml_sram.sv
sram_CANDIDATE := rtl/dml_clock_gate_scan.sv rtl/dml_sram.sv
sram_OBSERVER := tests/equivalence/sram_port0.sv tests/equivalence/dml_sram_observed.sv
sram_CLOCKS := 'clk'
sram_RESETS := rst_n: 0
sram_PAST_END :=

# The same proof with the macro cut to 32 words (address bits 4 to 0), which the checker decides;
# the wrapper passes the address to the macro and never reads it, so each word behaves alike.
sram32_TOP := $(sram_TOP)
sram32_FLAGS :=
sram32_SYNTH_FLAGS := $(sram_SYNTH_FLAGS)
sram32_LIBERTY := $(sram_LIBERTY)
sram32_GOLDEN := $(sram_GOLDEN)
sram32_CANDIDATE := $(sram_CANDIDATE)
sram32_PREPARE := mkdir -p "$$dir/view" && sed -e 's/mem \[512\]/mem [32]/' -e 's/mem\[addr0\]/mem[addr0[4:0]]/g' \
  tests/equivalence/sram_port0.sv > "$$dir/view/sram_port0.sv" && grep -q 'mem \[32\]' "$$dir/view/sram_port0.sv"
sram32_OBSERVER := "$$dir/view/sram_port0.sv" tests/equivalence/dml_sram_observed.sv
sram32_CLOCKS := $(sram_CLOCKS)
sram32_RESETS := $(sram_RESETS)
sram32_PAST_END :=

ingest_TOP := dml_ingest
ingest_FLAGS :=
ingest_GOLDEN := dml_pkg.sv dml_sync.sv dml_ingest.sv
ingest_CANDIDATE := rtl/dml_pkg.sv rtl/dml_sync.sv rtl/dml_clock_gate_scan.sv rtl/dml_ingest.sv
ingest_CLOCKS := 'fs_clk', 'clk'
ingest_RESETS := fs_rst_n: 0, rst_n: 0, fifo_rst_n: 0
ingest_PAST_END :=

# The accumulator sits in tests/equivalence/dml_accum_observed.sv, which gives it the register
# file's configuration stage with its token, raises a read request only while a read is pending and
# shows the bus data only with its valid.
accum_TOP := dml_accum_observed
accum_FLAGS :=
accum_GOLDEN := dml_pkg.sv dml_accum.sv
accum_CANDIDATE := rtl/dml_pkg.sv rtl/dml_clock_gate_scan.sv rtl/dml_accum.sv
accum_OBSERVER := tests/equivalence/dml_accum_observed.sv
accum_CLOCKS := 'clk'
accum_RESETS := rst_n: 0
accum_PAST_END := first_pass sched

# The folded sources gain the gated units' new input ports, unread, so that the ports match
EQUNIT_PORTS = sed -e '/^ *input  *logic  *rst_n,$$/a\  input  logic scan_en,' \
  -e '/^ *input  *logic *\[2:0\]  *cfg_active,$$/a\  input  logic cfg_token,' \
  -e '/^ *input  *logic  *csb,$$/i\  input  logic scan_en,' \
  -e 's/^\( *\)\.clk   (clk),$$/\1.clk   (clk),\n\1.scan_en (scan_en),/'

.PHONY: units-equivalence $(addprefix unit-equivalence-,$(EQUNIT_NAMES))
units-equivalence:
	status=0; for unit in $(EQUNIT_NAMES); do \
	  $(MAKE) -f tools/eqcheck_units.mk unit-equivalence-$$unit || status=1; done; \
	cat $(addsuffix /run/result.txt,$(addprefix $(EQUNIT_DIR)/,$(EQUNIT_NAMES))); exit $$status

$(EQUNIT_SOURCES)/.written: $(EQUNIT_MENDS) tools/eqcheck_units.mk
	rm -rf $(EQUNIT_SOURCES) && mkdir -p $(EQUNIT_SOURCES)
	git archive --format=tar $(EQUNIT_FOLDED) rtl | tar -x -C $(EQUNIT_SOURCES)
	patch -d $(EQUNIT_SOURCES) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(EQUNIT_MENDS)
	touch $@

$(addprefix unit-equivalence-,$(EQUNIT_NAMES)): unit-equivalence-%: $(EQUNIT_SOURCES)/.written
	@set -e; \
	unit=$*; dir="$$(mkdir -p $(EQUNIT_DIR)/$$unit && cd $(EQUNIT_DIR)/$$unit && pwd -P)"; \
	rm -rf "$$dir/golden" "$$dir/synth" "$$dir/reference" "$$dir/run"; \
	mkdir -p "$$dir/golden" "$$dir/synth" "$$dir/reference" "$$dir/run/in"; \
	for file in $($*_GOLDEN); do \
	  $(EQUNIT_PORTS) $(EQUNIT_SOURCES)/rtl/$$file > "$$dir/golden/$$file"; done; \
	$(if $($*_PREPARE),$($*_PREPARE);) \
	echo "unit $$unit: reference of the folded sources at $(EQUNIT_FOLDED) with $(EQUNIT_MENDS)"; \
	$(GATESYN) ref --top $($*_TOP) $($*_FLAGS) $(addprefix --lib ,$(or $($*_LIBERTY),$(EQUNIT_LIBERTY))) --threads $(EQUNIT_THREADS) \
	  --findings "$$dir/reference/ref.v.findings" -o "$$dir/reference/ref.v" \
	  $(addprefix "$$dir/golden/,$(addsuffix ",$($*_GOLDEN))) $($*_OBSERVER) \
	  > "$$dir/reference/ref.log" 2>&1 || { tail -n 20 "$$dir/reference/ref.log"; exit 1; }; \
	if grep -E '^(z|undriven|latch|full_case|parallel_case|stop) ' "$$dir/reference/ref.v.findings"; then \
	  echo "unit $$unit: the reference holds values that the job cannot judge"; exit 1; fi; \
	reads="$$(sed -n 's/.*this read of \([^ ]*\) can pass the end.*/\1/p' "$$dir/reference/ref.v.findings" | LC_ALL=C sort -u | xargs)"; \
	if [ "$$reads" != "$(strip $(sort $($*_PAST_END)))" ]; then \
	  echo "unit $$unit: reads past an end are '$$reads', the job allows for '$(strip $(sort $($*_PAST_END)))'"; exit 1; fi; \
	echo "unit $$unit: synthesis of the gated sources"; \
	$(GATESYN) --top $($*_TOP) $($*_FLAGS) $($*_SYNTH_FLAGS) $(addprefix --lib ,$(or $($*_LIBERTY),$(EQUNIT_LIBERTY))) $(addprefix --lef ,$(EQUNIT_LEF)) \
	  --same-polarity --registers keep --period 8888 --threads $(EQUNIT_THREADS) --stages "$$dir/synth/stages" \
	  -o "$$dir/synth/$$unit.v" $($*_CANDIDATE) $($*_OBSERVER) \
	  > "$$dir/synth/synth.log" 2>&1 || { tail -n 20 "$$dir/synth/synth.log"; exit 1; }; \
	grep 'FLOW-040' "$$dir/synth/synth.log"; \
	gates=$$(grep -c 'sky130_fd_sc_hd__sdlclkp_4' "$$dir/synth/$$unit.v" || true); \
	echo "unit $$unit: $$gates clock gates in the netlist"; \
	test "$$gates" -gt 0; \
	cp "$$dir/reference/ref.v" "$$dir/reference/ref.v.boxes" "$$dir/run/in/"; \
	cp "$$dir/synth/$$unit.v" "$$dir/run/in/net.v"; \
	cp -r "$$dir/synth/stages" "$$dir/run/in/st"; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($*_TOP)'"; \
	  echo "verilog_design2_top: '$($*_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(or $($*_LIBERTY),$(EQUNIT_LIBERTY)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$($*_CLOCKS)]"; \
	  echo "reset: {$($*_RESETS)}"; \
	  echo "reset_cycles: 3"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/st']"; \
	  echo "threads: $(EQUNIT_THREADS)"; \
	  echo "budget_wall_s: $(EQUNIT_WALL)"; \
	  echo "budget_rss_gb: $(EQUNIT_MEMORY)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eq.log'"; \
	  echo "trace_vcd: 'difference.vcd'"; } > "$$dir/run/job.yaml"; \
	cd "$$dir/run"; \
	start=$$(date +%s); status=0; \
	timeout $$(( $(EQUNIT_WALL) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict="$$(grep -o 'Verdict: .*' eqcheck.out | tail -n 1)"; \
	printf 'unit %s\nexit %s\nwall %s s\n%s\n' $$unit $$status $$seconds "$$verdict" > result.txt; \
	echo "unit $$unit: exit $$status after $$seconds s"; \
	echo "$${verdict:-no verdict, see $$dir/run/eqcheck.out}"; \
	if [ $$status -ne 0 ]; then \
	  echo "unit $$unit: FAIL (1 not equal, 2 no answer, 3 netlist refused, 4 job refused, 5 could not run, 124 timed out)"; \
	  exit 1; fi

comma := ,
