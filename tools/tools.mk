# Tool recipes

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = $(shell command -v laypnr)
EQUIV_TOOL = eqcheck

IHP_REFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Synthesis at the slow corner, macros last
SYNTH_ENV = DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
  STDCELL_SLOW_LIB=$(IHP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  MACRO_SLOW_LIBS="$(foreach m,$(MACRO_NAMES),$(IHP_REFS)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)" \
  TECH_LEF=$(IHP_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  STDCELL_LEF=$(IHP_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  MACRO_LEFS="$(foreach m,$(MACRO_NAMES),$(IHP_REFS)/sg13g2_sram/lef/$(m).lef)" \
  SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*" \
  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/synthesis.sdc

$(SYNTH_DIR)/$(DESIGN).v: $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|^area" $(SYNTH_DIR)/synth.log

# Layout flow on the router, from the synthesized netlist
FLOW_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/base
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(DESIGN).v constraints/func.sdc
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF
define write_def
	mkdir -p $(dir $(2))
	ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_TOOL) -exit flow/write_def.tcl > $(2).log 2>&1
endef

# Placed timing and channel use on the router's database
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACRO_NAMES),$(IHP_REFS)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MODES = func shift capture mbist tap
SLOW_WIRE_CAPACITANCE = $(shell sed -n "s/^export SLOW_WIRE_CAPACITANCE = //p" flow/config.mk)

define placed_timing
	mkdir -p $(BUILD)/timing
	for mode in $(MODES); do \
	  MODE=$$mode MODE_SDC=constraints/$$mode.sdc ODB_FILE=$(1) SLOW_LIBS="$(SLOW_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	  ESTIMATE_TCL=tools/estimates.tcl SLOW_WIRE_CAPACITANCE=$(SLOW_WIRE_CAPACITANCE) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/placed_timing.tcl \
	    > $(BUILD)/timing/$$mode.rpt 2>&1 || exit 1; \
	  echo "$$mode: `grep -m1 '^worst slack max' $(BUILD)/timing/$$mode.rpt`"; \
	done
endef

# Equivalence of the routed netlist with the RTL, in functional mode: scan_en held low and
# the scan outputs, which the RTL ties low, taken off both sides
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_LAST_NETLIST = $(EQUIV_DIR)/in/netlist.v
EQUIV_LIBS = $(IHP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACRO_NAMES),$(IHP_REFS)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
comma = ,
empty =
space = $(empty) $(empty)

$(EQUIV_DIR)/in/netlist.v: $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(EQUIV_DIR)/in
	ODB_FILE=$< NETLIST_FILE=$@ DROP_PORTS="scan_out*" $(LAYOUT_TOOL) -exit flow/write_netlist.tcl > $@.log 2>&1

$(EQUIV_DIR)/in/reference.v: $(RTL_FILES)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $@ $(RTL_FILES) > $@.log 2>&1

# Job of the proof in folder $(1), with its inputs in $(1)/in. Reads past an end in the RTL are
# x in the reference (the x lines of findings.txt), and synthesis may give them any value, so
# the job takes golden_x: dont_care. Under free the ladder of stages and then the search run
# out of their shares.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(EQUIV_LIBS))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [core_clk, reg_clk, tap_tck]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {core_rst_n: 0, reg_rst_n: 0, tap_trst_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef

define EQUIV_RECIPE
	rm -rf $(EQUIV_DIR)/in/stages && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@echo "equivalence: `grep -c '^x ' $(EQUIV_DIR)/in/findings.txt` x sources in the reference, taken as don't care"
	$(call equiv_job,$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml
endef

# Self-test of the proof: a netlist copy with one gate changed and one with the data of two
# registers swapped must each end NOT EQUIVALENT (exit 1)
EQUIV_SELFTEST = $(BUILD)/eqcheck-selftest
EQUIV_BAD_GATE = change-cell --instance 'u_reg_file._0530_' --cell sg13g2_or2_1
EQUIV_BAD_SWAP = swap-data --first 'u_reg_file.reg_rdata[8]$$_DFF_PP0_' \
  --second 'u_reg_file.reg_rdata[9]$$_DFF_PP0_'

define equiv_expect_difference
	rm -rf $(EQUIV_SELFTEST)/$(1) && mkdir -p $(EQUIV_SELFTEST)/$(1)/in
	cp -al $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/reference.v.boxes $(SYNTH_DIR)/stages $(EQUIV_SELFTEST)/$(1)/in/
	python3 scripts/netlist/netlist_variant.py $(EQUIV_LAST_NETLIST) $(EQUIV_SELFTEST)/$(1)/in/netlist.v $(2)
	$(call equiv_job,$(EQUIV_SELFTEST)/$(1))
	cd $(EQUIV_SELFTEST)/$(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" run.log | cut -c1-200; \
	  if [ $$status -eq 1 ]; then echo "equivalence: self-test $(1) PASS, the planted difference is found"; \
	  else echo "equivalence: self-test $(1) FAIL, exit $$status where 1 was expected"; exit 1; fi
endef

define EQUIV_SELFTEST_RECIPE
	$(call equiv_expect_difference,gate,$(EQUIV_BAD_GATE))
	$(call equiv_expect_difference,swap,$(EQUIV_BAD_SWAP))
endef

define channel_report
	mkdir -p $(BUILD)/reports
	ODB_FILE=$(1) SLOW_LIBS="$(SLOW_LIBS)" FASTROUTE_TCL=flow/fastroute.tcl \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/channel_report.tcl > $(BUILD)/reports/channels.rpt 2>&1
	grep -E "^  [A-Z]|^Channel|overflow|Overflow" $(BUILD)/reports/channels.rpt
endef

# Routability estimate of the placement, from a routed copy
define routability_report
	mkdir -p $(BUILD)/reports
	ODB_FILE=$(1) SLOW_LIBS="$(SLOW_LIBS)" FASTROUTE_TCL=flow/fastroute.tcl REPORT_FILE=$(BUILD)/reports/routability.rpt \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit tools/routability.tcl > $(BUILD)/reports/routability.log 2>&1
	grep -E "^Routability|GRT-904[0-9]" $(BUILD)/reports/routability.log
endef

# Macro clock pins against their capture flops on the final layout, and a self-test that delays
# one macro's clock and must fail
LAYOUT_CHECKS = build/layout_checks
SRAM_CLOCK_ENV = SLOW_LIBS="$(SLOW_LIBS)" SDC_FILE=constraints/func.sdc \
  RC_FILE=$(CURDIR)/flow/set_rc.tcl RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

define sram_clock_check
	mkdir -p $(LAYOUT_CHECKS)
	cp $(1) $(LAYOUT_CHECKS)/final.odb
	$(SRAM_CLOCK_ENV) ODB_FILE=$(LAYOUT_CHECKS)/final.odb $(LAYOUT_TOOL) -threads 2 -exit scripts/layout/sram_clock.tcl \
	  > $(LAYOUT_CHECKS)/sram_clock.log 2>&1; status=$$?; grep "^sram_clock" $(LAYOUT_CHECKS)/sram_clock.log; \
	  [ $$status -eq 0 ] || { tail -3 $(LAYOUT_CHECKS)/sram_clock.log; exit 1; }
	$(SRAM_CLOCK_ENV) ODB_FILE=$(LAYOUT_CHECKS)/final.odb LATE_MACRO=u_pay3 $(LAYOUT_TOOL) -threads 2 -exit \
	  scripts/layout/sram_clock.tcl > $(LAYOUT_CHECKS)/sram_clock_selftest.log 2>&1; \
	  if grep -q "^sram_clock: FAIL, 1 of 23" $(LAYOUT_CHECKS)/sram_clock_selftest.log; then \
	    echo "sram_clock: self-test PASS, a late u_pay3 clock is caught"; \
	  else echo "sram_clock: self-test FAIL, a late u_pay3 clock was not caught"; exit 1; fi
endef
