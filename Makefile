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

.PHONY: synth floorplan place cts route final own-checks sram-clock signoff picture check-floorplan early equivalence equivalence-selftest placed-timing congestion routability model bench ci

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

# Project checks on the final layout: scan shift, reset, BIST, power, the IR workload and macro clocks
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

own-checks: $(BUILD)/final/$(DESIGN).def
	status=0; \
	for target in scan-sim reset-x-sim netlist-bist; do \
	  $(MAKE) --no-print-directory $$target NETLIST=$(FINAL_NETLIST) || status=1; \
	done; \
	for target in power ir-drop ir-drop-selftest sram-clock; do \
	  $(MAKE) --no-print-directory $$target ODB=$(FINAL_ODB) || status=1; \
	done; \
	echo "own-checks: `[ $$status -eq 0 ] && echo PASS || echo FAIL`"; \
	exit $$status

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
