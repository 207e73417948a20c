# Power and IR workload recipes

.PHONY: power power-selftest power-breakdown ir-drop ir-drop-selftest

ODB ?= $(FLOW_RESULTS)/3_place.odb
POWER_DIR = build/power
POWER_THREADS = 2

.PRECIOUS: $(POWER_DIR)/runs/%.log $(POWER_DIR)/%/activity.saif

# Typical corner for power
POWER_CELL_LIB = $(IHP_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LIBS = $(POWER_CELL_LIB) $(foreach m,$(MACRO_NAMES),$(IHP_REFS)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# Testbench on the RTL with the dump top beside it, traced in Verilator as the sign-off runs it.
# Wide vectors and long arrays are traced whole, since the registers of the FIFOs live in them.
POWER_SIM = $(POWER_DIR)/sim/obj/bench
POWER_SRAM_MODELS = $(foreach m,$(MACRO_NAMES),$(IHP_REFS)/sg13g2_sram/verilog/$(m).v) \
  $(IHP_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_BENCH = tb/elmali_fec_monitor.sv tb/elmali_fec_tb.sv $(wildcard tb/power/*.sv)
POWER_PERIOD_NS = 8

$(POWER_SIM): $(RTL_FILES) $(POWER_BENCH)
	mkdir -p $(POWER_DIR)/sim
	verilator --binary --timing --timescale 1ns/1ps --trace --trace-max-array 65536 --trace-max-width 65536 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
	  -j $(POWER_THREADS) --Mdir $(POWER_DIR)/sim/obj -o bench \
	  $(POWER_SRAM_MODELS) $(RTL_FILES) $(POWER_BENCH) > $(POWER_DIR)/sim/build.log 2>&1 \
	  || (tail -30 $(POWER_DIR)/sim/build.log; exit 1)

# Whole runs, which give the windows
$(POWER_DIR)/runs/%.log: $(POWER_SIM)
	mkdir -p $(POWER_DIR)/runs
	$(POWER_SIM) +test=$* +period_ns=$(POWER_PERIOD_NS) > $@.part 2>&1 || (tail -20 $@.part; exit 1)
	mv $@.part $@
	grep "^FIGURE" $@

# Windows: run, figures that bound it, constraints. The testbench does not time BIST, so the dump
# top prints bist_start_ns and bist_end_ns at the first rise and fall of the BIST mode flop.
# BIST takes mbist.sdc, which has the clocks of func.sdc, because func.sdc holds that flop at 0
# and the logic that the dump does not annotate would then be taken as idle.
POWER_RUN_busy = workload
POWER_RUN_idle = workload
POWER_RUN_bist = bist
POWER_FIGURES_busy = busy_start_ns busy_end_ns
POWER_FIGURES_idle = idle_start_ns idle_end_ns
POWER_FIGURES_bist = bist_start_ns bist_end_ns
POWER_SDC_busy = constraints/func.sdc
POWER_SDC_idle = constraints/func.sdc
POWER_SDC_bist = constraints/mbist.sdc

# Netlist pins that can take RTL activity
$(POWER_DIR)/pins.tsv: $(ODB) scripts/power/activity_pins.tcl
	mkdir -p $(POWER_DIR)
	cp $(ODB) $(POWER_DIR)/layout.odb
	LIB_FILES="$(POWER_LIBS)" ODB_FILE=$(POWER_DIR)/layout.odb PINS_FILE=$@.part \
	  $(LAYOUT_TOOL) -threads $(POWER_THREADS) -exit scripts/power/activity_pins.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)
	mv $@.part $@
	grep "^activity_pins" $@.log

# Dump one window, then map it onto the netlist's pins. The dump is removed once mapped.
$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/runs/workload.log $(POWER_DIR)/runs/bist.log $(POWER_DIR)/pins.tsv \
  scripts/power/window.py scripts/power/rtl_activity.py
	mkdir -p $(POWER_DIR)/$*
	window="$$(python3 scripts/power/window.py $(POWER_DIR)/runs/$(POWER_RUN_$*).log $(POWER_FIGURES_$*))" || exit 1; \
	set -- $$window; \
	$(POWER_SIM) +test=$(POWER_RUN_$*) +period_ns=$(POWER_PERIOD_NS) +dump_file=$(POWER_DIR)/$*/activity.vcd \
	  +dump_from_ns=$$1 +dump_to_ns=$$2 > $(POWER_DIR)/$*/dump.log 2>&1 || (tail -20 $(POWER_DIR)/$*/dump.log; exit 1); \
	python3 scripts/power/rtl_activity.py --vcd $(POWER_DIR)/$*/activity.vcd --scope elmali_fec_tb.dut \
	  --pins $(POWER_DIR)/pins.tsv --top $(DESIGN) --from-ns $$1 --to-ns $$2 --saif $@.part \
	  > $(POWER_DIR)/$*/activity.log 2>&1; \
	status=$$?; cat $(POWER_DIR)/$*/activity.log; rm -f $(POWER_DIR)/$*/activity.vcd; \
	[ $$status -eq 0 ] && mv $@.part $@

# Power of one window on the layout
POWER_ENV = LIB_FILES="$(POWER_LIBS)" ODB_FILE=$(POWER_DIR)/layout.odb RC_FILE=$(CURDIR)/flow/set_rc.tcl \
  RCX_RULES=$(POWER_PLATFORM)/IHP_rcx_patterns.rules DESIGN_TOP=$(DESIGN)

$(POWER_DIR)/%/power.json: $(POWER_DIR)/%/activity.saif $(wildcard constraints/*.sdc) $(POWER_DIR)/pins.tsv \
  scripts/power/load.tcl scripts/power/power.tcl
	$(POWER_ENV) SDC_FILE=$(POWER_SDC_$*) SAIF_FILE=$< POWER_JSON=$@.part \
	  $(LAYOUT_TOOL) -threads $(POWER_THREADS) -exit scripts/power/power.tcl > $(POWER_DIR)/$*/power.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/$*/power.log; exit 1)
	mv $@.part $@
	grep -E "^power: register|^Total|^Macro" $(POWER_DIR)/$*/power.log

# A window's power by instance, summed by unit, clock, tree level and gate
$(POWER_DIR)/%/breakdown.txt: $(POWER_DIR)/%/activity.saif $(POWER_DIR)/%/power.json scripts/power/instance_power.tcl \
  scripts/power/clock_walk.tcl scripts/power/idle_breakdown.py
	$(POWER_ENV) SDC_FILE=$(POWER_SDC_$*) SAIF_FILE=$< INSTANCE_FILE=$(POWER_DIR)/$*/instances.tsv \
	  WALK_FILE=$(POWER_DIR)/$*/clock_walk.tsv $(LAYOUT_TOOL) -threads $(POWER_THREADS) -exit \
	  scripts/power/instance_power.tcl > $(POWER_DIR)/$*/instances.log 2>&1 || (tail -20 $(POWER_DIR)/$*/instances.log; exit 1)
	python3 scripts/power/idle_breakdown.py --power $(POWER_DIR)/$*/instances.tsv --walk $(POWER_DIR)/$*/clock_walk.tsv \
	  --label $* > $@.part
	mv $@.part $@
	cat $@

power-breakdown: $(POWER_DIR)/idle/breakdown.txt

# Idle against decode, decode against BIST. Release 1.2 targets half of release 1.1's idle share and
# no more decode power than release 1.1's 62.384 mW of standard cells.
POWER_WINDOWS = busy idle bist
POWER_TARGETS = --idle-target-pct 6 --busy-cell-limit-mw 62.384 --pending signoff/pending

power: $(foreach w,$(POWER_WINDOWS),$(POWER_DIR)/$(w)/power.json)
	python3 scripts/power/power_check.py --busy $(POWER_DIR)/busy --idle $(POWER_DIR)/idle --bist $(POWER_DIR)/bist \
	  --idle-limit-pct 15 --min-annotated-pct 90 $(POWER_TARGETS) > $(POWER_DIR)/power.txt; \
	status=$$?; cat $(POWER_DIR)/power.txt; exit $$status

# The idle window given as decode and decode as idle, a decode window whose registers are nearly
# all without activity, and targets that the windows miss with no pending row, must each fail the
# power check
POWER_SELFTEST_DIR = $(POWER_DIR)/power_selftest

power-selftest:
	@for window in $(POWER_WINDOWS); do \
	  test -f $(POWER_DIR)/$$window/power.json && test -f $(POWER_DIR)/$$window/power.log || \
	    { echo "power-selftest: FAIL, no power report of the $$window window"; exit 1; }; \
	done
	rm -rf $(POWER_SELFTEST_DIR)
	mkdir -p $(POWER_SELFTEST_DIR)/unannotated
	cp $(POWER_DIR)/busy/power.json $(POWER_SELFTEST_DIR)/unannotated/
	sed -E 's/register outputs annotated [0-9]+ of/register outputs annotated 100 of/' $(POWER_DIR)/busy/power.log \
	  > $(POWER_SELFTEST_DIR)/unannotated/power.log
	status=0; \
	for case in swapped unannotated idle_target decode_limit; do \
	  busy=$(POWER_DIR)/busy; idle=$(POWER_DIR)/idle; targets="--pending /dev/null"; \
	  if [ $$case = swapped ]; then busy=$(POWER_DIR)/idle; idle=$(POWER_DIR)/busy; \
	  elif [ $$case = unannotated ]; then busy=$(POWER_SELFTEST_DIR)/unannotated; \
	  elif [ $$case = idle_target ]; then targets="--idle-target-pct 0.1 --pending /dev/null"; \
	  else targets="--busy-cell-limit-mw 1 --pending /dev/null"; fi; \
	  python3 scripts/power/power_check.py --busy $$busy --idle $$idle --bist $(POWER_DIR)/bist \
	    --idle-limit-pct 15 --min-annotated-pct 90 $$targets > $(POWER_SELFTEST_DIR)/$$case.txt; \
	  judged=$$?; \
	  grep "^power_check: [aid]" $(POWER_SELFTEST_DIR)/$$case.txt; \
	  if [ $$judged -ne 0 ] && grep -q "^POWER FAIL" $(POWER_SELFTEST_DIR)/$$case.txt; then \
	    echo "power-selftest: PASS, the $$case case fails as it must"; \
	  else \
	    echo "power-selftest: FAIL, the $$case case was not failed"; status=1; \
	  fi; \
	done; \
	exit $$status

# The sign-off judges the static drop at its workload, so that workload must be the heavier of
# decode and BIST
IR_CONFIG = signoff/$(DESIGN).toml
IR_WINDOWS = busy bist
IR_SELFTEST_DIR = $(POWER_DIR)/ir_selftest
ir_window = --window $(1) $(2) $(POWER_RUN_$(1)) $(POWER_FIGURES_$(1))

ir-drop: $(foreach w,$(IR_WINDOWS),$(POWER_DIR)/$(w)/power.json)
	python3 scripts/power/ir_workload.py --config $(IR_CONFIG) --runs $(POWER_DIR)/runs \
	  $(foreach w,$(IR_WINDOWS),$(call ir_window,$(w),$(POWER_DIR)/$(w)))

# A configuration that names the lighter window, and the two windows' figures swapped, must both fail
ir-drop-selftest: $(foreach w,$(IR_WINDOWS),$(POWER_DIR)/$(w)/power.json)
	rm -rf $(IR_SELFTEST_DIR)
	mkdir -p $(IR_SELFTEST_DIR)/busy $(IR_SELFTEST_DIR)/bist
	sed -e 's/^workload = .*/workload = "test=$(POWER_RUN_bist)"/' \
	  -e 's/^from_ns = .*/from_ns = "$(word 1,$(POWER_FIGURES_bist))"/' \
	  -e 's/^to_ns = .*/to_ns = "$(word 2,$(POWER_FIGURES_bist))"/' $(IR_CONFIG) > $(IR_SELFTEST_DIR)/lighter.toml
	cp $(POWER_DIR)/busy/power.json $(POWER_DIR)/busy/power.log $(IR_SELFTEST_DIR)/bist/
	cp $(POWER_DIR)/bist/power.json $(POWER_DIR)/bist/power.log $(IR_SELFTEST_DIR)/busy/
	status=0; \
	for case in lighter swapped; do \
	  if [ $$case = lighter ]; then \
	    config=$(IR_SELFTEST_DIR)/lighter.toml; busy=$(POWER_DIR)/busy; bist=$(POWER_DIR)/bist; \
	  else \
	    config=$(IR_CONFIG); busy=$(IR_SELFTEST_DIR)/busy; bist=$(IR_SELFTEST_DIR)/bist; \
	  fi; \
	  python3 scripts/power/ir_workload.py --config $$config --runs $(POWER_DIR)/runs \
	    $(call ir_window,busy,$$busy) $(call ir_window,bist,$$bist) > $(IR_SELFTEST_DIR)/$$case.txt; \
	  judged=$$?; \
	  grep "^ir_workload: FAIL" $(IR_SELFTEST_DIR)/$$case.txt; \
	  if [ $$judged -ne 0 ] && grep -q "^IR WORKLOAD FAIL" $(IR_SELFTEST_DIR)/$$case.txt; then \
	    echo "ir-drop-selftest: PASS, the $$case case fails as it must"; \
	  else \
	    echo "ir-drop-selftest: FAIL, the $$case case was not failed"; status=1; \
	  fi; \
	done; \
	exit $$status
