# elmali-fec build

DESIGN = elmali_fec
BUILD = build/$(DESIGN)
SYNTH_DIR = $(BUILD)/synth
LAYOUT_DIR = $(BUILD)/flow
RTL_FILES ?= $(wildcard rtl/*.v)
THREADS ?= 8
OPENROAD ?= openroad
PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

include tools/tools.mk
include tools/netlist_sims.mk
include tools/power.mk
include tools/routed.mk
include tools/handoff.mk

.PHONY: synth floorplan place cts route final own-checks sram-clock scan-rules scan-rules-selftest chain-report signoff picture check-floorplan early equivalence equivalence-selftest placed-timing congestion routability model bench ci

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v
	tclsh scripts/cell_counts.tcl $(SYNTH_DIR)/$(DESIGN).v | tee $(SYNTH_DIR)/cells_by_unit.txt

# Floorplan, macros, scan flops and grid
floorplan: $(BUILD)/floorplan/$(DESIGN).def

$(BUILD)/floorplan/$(DESIGN).def: $(FLOW_RESULTS)/1_2_yosys.v $(wildcard flow/*)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	$(LAYOUT_FLOW) floorplan
	$(call write_def,$(FLOW_RESULTS)/2_floorplan.odb,$@)

# Global placement with the chains stitched, then legalization
place: $(BUILD)/place/$(DESIGN).def

$(BUILD)/place/$(DESIGN).def: $(BUILD)/floorplan/$(DESIGN).def
	rm -f $(FLOW_RESULTS)/[3-6]_*
	$(LAYOUT_FLOW) place
	$(call write_def,$(FLOW_RESULTS)/3_3_place_gp.odb,$(BUILD)/global_place/$(DESIGN).def)
	$(call write_def,$(FLOW_RESULTS)/3_5_place_dp.odb,$@)

# Clock trees and timing repair
cts: $(BUILD)/cts/$(DESIGN).def

$(BUILD)/cts/$(DESIGN).def: $(BUILD)/place/$(DESIGN).def
	rm -f $(FLOW_RESULTS)/[4-6]_*
	$(LAYOUT_FLOW) cts
	$(call write_def,$(FLOW_RESULTS)/4_cts.odb,$@)

# Global and detailed routing, antenna repair and fill
route: $(BUILD)/route/$(DESIGN).def

$(BUILD)/route/$(DESIGN).def: $(BUILD)/cts/$(DESIGN).def
	rm -f $(FLOW_RESULTS)/[5-6]_*
	$(LAYOUT_FLOW) route
	$(call write_def,$(FLOW_RESULTS)/5_route.odb,$@)

# ECO on the routed database, the final views and the GDS
final: $(BUILD)/final/$(DESIGN).def

$(BUILD)/final/$(DESIGN).def: $(BUILD)/route/$(DESIGN).def
	rm -f $(FLOW_RESULTS)/6_*
	$(LAYOUT_FLOW) finish
	$(call write_def,$(FLOW_RESULTS)/6_final.odb,$@)
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final/$(DESIGN).gds
	cp $(FLOW_RESULTS)/6_final.v $(BUILD)/final/$(DESIGN).v
	cp $(FLOW_RESULTS)/$(DESIGN).scandef $(BUILD)/final/$(DESIGN).scandef

# Project checks on the final layout: scan shift, capture and rules, reset, TAP, BIST, power, the
# IR workload and macro clocks, and the self-test of each
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SCANDEF = $(FLOW_RESULTS)/$(DESIGN).scandef

own-checks: $(BUILD)/final/$(DESIGN).def
	status=0; \
	for target in scan-sim scan-capture scan-rules reset-x-sim tap-sim netlist-bist netlist-sims-selftest \
	  scan-rules-selftest; do \
	  $(MAKE) --no-print-directory $$target NETLIST=$(FINAL_NETLIST) SCANDEF=$(FINAL_SCANDEF) || status=1; \
	done; \
	for target in power power-selftest ir-drop ir-drop-selftest sram-clock; do \
	  $(MAKE) --no-print-directory $$target ODB=$(FINAL_ODB) || status=1; \
	done; \
	echo "own-checks: `[ $$status -eq 0 ] && echo PASS || echo FAIL`"; \
	exit $$status

# Scan rules of the final netlist: chains, lockup latches, clocks, resets, clock gates and
# macro enables in shift and capture
SCANDEF ?= $(FLOW_RESULTS)/$(DESIGN).scandef
SCAN_RULES_DIR = $(BUILD)/scan_rules
SCAN_RULES = python3 scripts/netlist/scan_rules.py \
  --liberty $(IHP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACRO_NAMES),--macro-liberty $(IHP_REFS)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
  --test-mode-cell u_test_mode.u_buffer

scan-rules:
	@test -f $(NETLIST) && test -f $(SCANDEF) || { echo "scan-rules: FAIL, no $(NETLIST) or $(SCANDEF)"; exit 1; }
	mkdir -p $(SCAN_RULES_DIR)
	$(SCAN_RULES) --netlist $(NETLIST) --scandef $(SCANDEF) --report $(SCAN_RULES_DIR)/scan_rules.txt

# Each rule must fail on a netlist copy that breaks it
SCAN_RULES_SELFTEST = $(SCAN_RULES_DIR)/selftest
SCAN_RULES_VARIANT = python3 scripts/netlist/netlist_variant.py --scandef $(SCANDEF) $(NETLIST)

define scan_rules_expect
	$(SCAN_RULES) --netlist $(SCAN_RULES_SELFTEST)/$(1).v --scandef $(2) --report $(SCAN_RULES_SELFTEST)/$(1).txt \
	  > $(SCAN_RULES_SELFTEST)/$(1).log 2>&1; judged=$$?; \
	grep -A1 "^scan-rules: $(3) FAIL" $(SCAN_RULES_SELFTEST)/$(1).txt | tail -1; \
	if [ $$judged -eq 1 ] && grep -q "^scan-rules: $(3) FAIL" $(SCAN_RULES_SELFTEST)/$(1).txt; then \
	  echo "scan-rules-selftest: $(1) PASS, rule $(3) fails as it must"; \
	else echo "scan-rules-selftest: $(1) FAIL, rule $(3) was not failed (exit $$judged)"; status=1; fi
endef

scan-rules-selftest:
	@test -f $(NETLIST) && test -f $(SCANDEF) || { echo "scan-rules-selftest: FAIL, no $(NETLIST) or $(SCANDEF)"; exit 1; }
	rm -rf $(SCAN_RULES_SELFTEST)
	mkdir -p $(SCAN_RULES_SELFTEST)
	status=0; \
	$(SCAN_RULES_VARIANT) $(SCAN_RULES_SELFTEST)/open_gate.v tie-pin --instance u_pay0.u_clock_gate.u_cell --pin SCE --value 0; \
	$(call scan_rules_expect,open_gate,$(SCANDEF),clock_gates); \
	$(SCAN_RULES_VARIANT) $(SCAN_RULES_SELFTEST)/flop_reset.v drive-pin --instance 'u_reg_file.reg_rdata[8]' --pin RESET_B \
	  --source 'u_reg_file.reg_rdata[9]'; \
	$(call scan_rules_expect,flop_reset,$(SCANDEF),resets); \
	$(SCAN_RULES_VARIANT) $(SCAN_RULES_SELFTEST)/flop_clock.v drive-pin --instance 'u_reg_file.reg_rdata[8]' --pin CLK \
	  --source 'u_reg_file.reg_rdata[9]'; \
	$(call scan_rules_expect,flop_clock,$(SCANDEF),clocks); \
	$(SCAN_RULES_VARIANT) $(SCAN_RULES_SELFTEST)/macro_enable.v tie-pin --instance u_pay0.u_macro --pin A_MEN --value 1; \
	$(call scan_rules_expect,macro_enable,$(SCANDEF),macro_enables); \
	chain=`awk '$$1 == "-" { chain = $$2 } /scan_lockup_/ { sub("chain_", "", chain); print chain; exit }' $(SCANDEF)`; \
	$(SCAN_RULES_VARIANT) --scandef-out $(SCAN_RULES_SELFTEST)/no_lockup.scandef $(SCAN_RULES_SELFTEST)/no_lockup.v \
	  skip-lockup --chain $$chain; \
	$(call scan_rules_expect,no_lockup,$(SCAN_RULES_SELFTEST)/no_lockup.scandef,lockups); \
	$(SCAN_RULES_VARIANT) --scandef-out $(SCAN_RULES_SELFTEST)/off_chain.scandef $(SCAN_RULES_SELFTEST)/off_chain.v \
	  skip-scan-flop --chain 3 --depth 100; \
	$(call scan_rules_expect,off_chain,$(SCAN_RULES_SELFTEST)/off_chain.scandef,coverage); \
	$(SCAN_RULES_VARIANT) $(SCAN_RULES_SELFTEST)/short_chain.v skip-scan-flop --chain 3 --depth 100; \
	$(call scan_rules_expect,short_chain,$(SCANDEF),chains); \
	rm -f $(SCAN_RULES_SELFTEST)/*.v; \
	echo "scan-rules-selftest: `[ $$status -eq 0 ] && echo PASS || echo FAIL`"; \
	exit $$status

# Chain report in the layout flow's form, from a scan definition alone
chain-report:
	mkdir -p $(dir $(CHAIN_REPORT))
	python3 scripts/netlist/scan_chains.py $(SCANDEF) $(CHAIN_REPORT) report

# Macro clocks no later than their capture flops
sram-clock: ODB = $(FINAL_ODB)
sram-clock:
	$(call sram_clock_check,$(ODB))

# Whole sign-off from a clean checkout: every stage to the GDS, the sign-off command, then
# the project's own checks. Four jobs keep a whole run of this die inside the machine's
# memory; one with eight ran out of it.
SIGNOFF_JOBS ?= 4
# Give --record to write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: $(BUILD)/final/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff > build/signoff.log 2>&1; \
	status=$$?; \
	tail -3 build/signoff.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Picture of the final layout
picture: doc/layout.png

doc/layout.png: $(BUILD)/final/$(DESIGN).def scripts/picture.tcl
	LEF_FILES="$(PLATFORM_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash scripts/picture.tcl

# Floorplan and scan targets on the placed layout
check-floorplan: $(BUILD)/place/$(DESIGN).def
	LEF_FILES="$(PLATFORM_LEFS)" DEF_FILE=$< FLOW_CONFIG=flow/config.mk \
	  OUTLINE_REPORT=$(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/base/floorplan_outline.txt \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Constraints and taps before routing
early: $(BUILD)/place/$(DESIGN).def
	signoff run -j $(THREADS) signoff/$(DESIGN).toml --early $< --out build/signoff-early

# Equivalence of the last netlist with the RTL
equivalence: $(BUILD)/route/$(DESIGN).def $(EQUIV_LAST_NETLIST) $(EQUIV_DIR)/in/reference.v
	$(EQUIV_RECIPE)

# The same proof on two netlist copies with a planted fault each
equivalence-selftest: $(EQUIV_LAST_NETLIST) $(EQUIV_DIR)/in/reference.v
	$(EQUIV_SELFTEST_RECIPE)

# Routability of the placement
routability: $(BUILD)/place/$(DESIGN).def
	$(call routability_report,$(FLOW_RESULTS)/3_place.odb)

# Placed timing by mode at the slow corner
placed-timing: $(BUILD)/place/$(DESIGN).def
	$(call placed_timing,$(FLOW_RESULTS)/3_place.odb)

# Region density and channel tracks on a global route of the placement
congestion: $(BUILD)/place/$(DESIGN).def
	$(call channel_report,$(FLOW_RESULTS)/3_place.odb)

# Reference model: regenerate the bench cases and run the self-test
model:
	python3 model/generate_cases.py --elim-cols 40 --out tests/cases
	python3 model/selftest.py

# Bench runs on the RTL
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff-bench

# Checks that CI runs on every landing
ci:
	bash scripts/ci.sh
