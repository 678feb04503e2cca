# Proofs of the gated register file and unwrapper against their ungated sources:
# make -f tools/eqcheck_units_c.mk units-c [UNITS_C="regs_path config_path"]
#
# Each unit is a block of tests/unit/lockstep. gatesyn builds the gated block alone from the sources
# in UNITS_C_GATED and writes the reference of the ungated one from the sources at UNITS_C_FOLDED,
# and eqcheck compares them with the clock gates read as enables, scan_en held at 0 and rst_n held
# low for the first ticks.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

UNITS_C ?= regs_path config_path_idle config_path
UNITS_C_GATED ?= rtl
UNITS_C_FOLDED ?= 124c716193c511d44f5705ad7cc54c6b2c644dd3
UNITS_C_DIR ?= build/eqcheck_units_c
UNITS_C_THREADS ?= 4
UNITS_C_WALL ?= 1800
UNITS_C_MEMORY ?= 12
UNITS_C_RESET_TICKS ?= 2

# What registers without a reset may power up as; empty leaves eqcheck's default
UNITS_C_UNSET ?=
UNITS_C_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

UNITS_C_HARNESS = tests/unit/lockstep

# Block, top module, sources and held inputs of each unit; the ungated side reads the same sources
# at UNITS_C_FOLDED. config_path_idle holds in_valid low, so that it proves the configuration and
# lattice paths through the array without the pixel stages.
UNITS_C_BLOCK_regs_path = regs_path
UNITS_C_TOP_regs_path = dml_regs_path
UNITS_C_RTL_regs_path = dml_pkg.sv dml_regs.sv
UNITS_C_HELD_regs_path = scan_en: 0
UNITS_C_BLOCK_config_path = config_path
UNITS_C_TOP_config_path = dml_config_path
UNITS_C_RTL_config_path = dml_pkg.sv dml_full_adder.sv dml_half_adder.sv dml_bit_heap.sv dml_cand.sv \
  dml_unwrap.sv dml_regs.sv
UNITS_C_HELD_config_path = scan_en: 0
UNITS_C_BLOCK_config_path_idle = config_path
UNITS_C_TOP_config_path_idle = dml_config_path
UNITS_C_RTL_config_path_idle = $(UNITS_C_RTL_config_path)
UNITS_C_HELD_config_path_idle = scan_en: 0, in_valid: 0

# The ungated harness loses the ports that only the gated modules have
UNITS_C_UNGATE = sed -e '/\.scan_en /d' -e '/\.cfg_token /d' -e '/logic        cfg_token;/d'

.PHONY: units-c $(addprefix units-c-,$(UNITS_C))
.SECONDEXPANSION:

units-c: $(addprefix units-c-,$(UNITS_C))

# Gated block
$(UNITS_C_DIR)/%/gated/net.v: $(UNITS_C_HARNESS)/$$(UNITS_C_BLOCK_$$*).sv $(wildcard $(UNITS_C_GATED)/*.sv) \
  tools/eqcheck_units_c.mk
	rm -rf $(@D); mkdir -p $(@D)
	$(GATESYN) -e "read_liberty $(UNITS_C_LIBERTY)" \
	  "set_thread_count $(UNITS_C_THREADS)" \
	  "read_rtl -top $(UNITS_C_TOP_$*) $(addprefix $(UNITS_C_GATED)/,$(UNITS_C_RTL_$*) dml_clock_gate_scan.sv) $<" \
	  "set_reset_inputs {rst_n}" \
	  "set_register_policy keep" \
	  "set_keep_registers" \
	  "set_design_rules -same_polarity" \
	  "set_clock_gating -off" \
	  "synthesize -stages $(@D)/stages" \
	  "write_netlist $@" \
	  "write_hints $(@D)/stages" \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }

# Ungated reference
$(UNITS_C_DIR)/%/folded/ref.v: $(UNITS_C_HARNESS)/$$(UNITS_C_BLOCK_$$*).sv tools/eqcheck_units_c.mk
	rm -rf $(@D); mkdir -p $(@D)/rtl
	for file in $(UNITS_C_RTL_$*); do git show $(UNITS_C_FOLDED):rtl/$$file > $(@D)/rtl/$$file || exit 1; done
	$(UNITS_C_UNGATE) $< > $(@D)/rtl/harness.sv
	! grep -q 'scan_en (\|cfg_token' $(@D)/rtl/harness.sv
	$(GATESYN) ref --top $(UNITS_C_TOP_$*) --lib $(UNITS_C_LIBERTY) --threads $(UNITS_C_THREADS) \
	  --findings $@.findings -o $@ $(addprefix $(@D)/rtl/,$(UNITS_C_RTL_$*)) $(@D)/rtl/harness.sv \
	  > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }
	if grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $@.findings; then \
	  echo "units-c: the reference of $* holds values that the proof cannot judge"; rm -f $@; exit 1; fi
	test -f $@.boxes || : > $@.boxes

# eqcheck refuses inputs in its working folder, so they go one folder below it
$(addprefix units-c-,$(UNITS_C)): units-c-%: $(UNITS_C_DIR)/%/gated/net.v $(UNITS_C_DIR)/%/folded/ref.v
	@set -e; \
	run="$$(pwd -P)/$(UNITS_C_DIR)/$*/run"; \
	rm -rf "$$run"; mkdir -p "$$run/in"; \
	cp $(UNITS_C_DIR)/$*/folded/ref.v $(UNITS_C_DIR)/$*/folded/ref.v.boxes $(UNITS_C_DIR)/$*/gated/net.v "$$run/in/"; \
	cp -r $(UNITS_C_DIR)/$*/gated/stages "$$run/in/st"; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(UNITS_C_TOP_$*)'"; \
	  echo "verilog_design2_top: '$(UNITS_C_TOP_$*)'"; \
	  echo "liberty_files: ['$(UNITS_C_LIBERTY)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: $(UNITS_C_RESET_TICKS)"; \
	  echo "constants: {$(UNITS_C_HELD_$*)}"; \
	  $(if $(UNITS_C_UNSET),echo "unset_registers: $(UNITS_C_UNSET)";) \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/st']"; \
	  echo "threads: $(UNITS_C_THREADS)"; \
	  echo "budget_wall_s: $(UNITS_C_WALL)"; \
	  echo "budget_rss_gb: $(UNITS_C_MEMORY)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eq.log'"; \
	  echo "trace_vcd: 'difference.vcd'"; \
	} > "$$run/job.yaml"; \
	cd "$$run"; \
	start=$$(date +%s); \
	status=0; \
	timeout $$(( $(UNITS_C_WALL) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict="$$(grep -o 'Verdict: .*' eqcheck.out | tail -n 1)"; \
	printf 'unit %s\nexit %s\nwall %s s\n%s\n' "$*" $$status $$seconds "$$verdict" > result.txt; \
	echo "units-c: $* exit $$status after $$seconds s"; \
	echo "$${verdict:-no verdict, see $$run/eqcheck.out}"; \
	if [ $$status -ne 0 ]; then \
	  echo "units-c: $* FAIL (1 not equal, 2 no answer, 3 netlist refused, 4 job refused, 5 could not run, 124 timed out)"; \
	  exit 1; fi

# The copies of the register file open one edge late; the proof must answer not equal (exit 1)
.PHONY: units-c-mutant
units-c-mutant:
	rm -rf $(UNITS_C_DIR)/mutant; mkdir -p $(UNITS_C_DIR)/mutant/rtl
	cp rtl/*.sv $(UNITS_C_DIR)/mutant/rtl/
	sed -i 's/\.enable  (write_seen),/.enable  (pass_seen),/' $(UNITS_C_DIR)/mutant/rtl/dml_regs.sv
	! cmp -s rtl/dml_regs.sv $(UNITS_C_DIR)/mutant/rtl/dml_regs.sv
	! $(MAKE) -f tools/eqcheck_units_c.mk units-c-regs_path UNITS_C_GATED=$(UNITS_C_DIR)/mutant/rtl \
	  UNITS_C_DIR=$(UNITS_C_DIR)/mutant/proof
	grep -q '^exit 1$$' $(UNITS_C_DIR)/mutant/proof/regs_path/run/result.txt
