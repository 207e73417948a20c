# Hand-off views of the routed block

.PHONY: handoff handoff-selftest

# The flow's final results by default; HANDOFF_RESULTS=DIR takes another layout's folder with
# the same file names, and HANDOFF_POWER the sign-off configuration that holds its feed points
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_POWER ?= signoff/$(DESIGN).toml
HANDOFF_THREADS ?= 2
# A model's port slack may differ from flat timing by this many ns, since the black-box
# top sees each port's net as a lumped load. The reconvergence credit at a port delay's
# reference pin, which no model can hold, is taken out of the flat slack before the
# comparison (scripts/handoff/ports.tcl).
HANDOFF_TOLERANCE ?= 0.1
SCAN_CHAIN_COUNT = $(shell sed -n "s/^export SCAN_CHAINS = //p" flow/config.mk)
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff-work
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SCRIPTS = scripts/handoff
HANDOFF_CORNERS = slow fast
HANDOFF_LAYOUT = $(LAYOUT_TOOL) -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = ODB_FILE=$(HANDOFF_ODB) DESIGN_NAME=$(DESIGN) \
  RC_FILE=$(CURDIR)/flow/set_rc.tcl \
  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)
HANDOFF_SPEF = $(HANDOFF_DIR)/spef/$(DESIGN)_$(1).spef
HANDOFF_LIB = $(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2).lib
HANDOFF_SDC = $(HANDOFF_DIR)/sdc/$(DESIGN)_$(1).sdc
HANDOFF_PAIRS = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# From a clean checkout, build the flow's final layout first
ifeq ($(HANDOFF_RESULTS),$(FLOW_RESULTS))
$(HANDOFF_ODB) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_RESULTS)/$(DESIGN).scandef: \
  | $(BUILD)/final/$(DESIGN).def
endif

# Copies of the flow's GDS, netlist and scan definition
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_RESULTS)/6_final.v
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).scandef: $(HANDOFF_RESULTS)/$(DESIGN).scandef
	mkdir -p $(dir $@)
	cp $< $@

# Abstract, with the supply pins moved to the feed points
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_ODB) $(HANDOFF_POWER) $(HANDOFF_SCRIPTS)/abstract.tcl \
  $(HANDOFF_SCRIPTS)/supply_pins.py
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(HANDOFF_ENV) LEF_FILE=$(HANDOFF_WORK)/abstract.lef PINS_FILE=$(HANDOFF_WORK)/pins.txt \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	python3 $(HANDOFF_SCRIPTS)/supply_pins.py $(HANDOFF_WORK)/abstract.lef $@ --power-config $(HANDOFF_POWER)

# Parasitics at each corner
$(HANDOFF_DIR)/spef/$(DESIGN)_%.spef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/spef.tcl
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(HANDOFF_ENV) CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" SPEF_FILE=$@ \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/spef_$*.log; rm -f $@; exit 1; }
	grep "^handoff: spef" $(HANDOFF_WORK)/spef_$*.log

# A mode's constraints in one file, without the port drivers
$(HANDOFF_WORK)/%_nodrive.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) $(HANDOFF_SCRIPTS)/mode_sdc.py
	mkdir -p $(dir $@)
	python3 $(HANDOFF_SCRIPTS)/mode_sdc.py $< $@ --no-driving-cell

# Stand-alone constraints of each mode, read back in a session without the helper procedures
$(HANDOFF_DIR)/sdc/$(DESIGN)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) \
  $(call HANDOFF_SPEF,slow) $(call HANDOFF_SPEF,fast) $(HANDOFF_SCRIPTS)/mode_sdc.tcl
	mkdir -p $(dir $@) $(HANDOFF_WORK)/sdc_$*
	$(HANDOFF_ENV) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SLOW_SPEF=$(call HANDOFF_SPEF,slow) \
	  FAST_SPEF=$(call HANDOFF_SPEF,fast) MODE_SDC=$< WRITE_SDC=$@ \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/mode_sdc.tcl > $(HANDOFF_WORK)/sdc_$*/written.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$*/written.log; rm -f $@; exit 1; }
	$(HANDOFF_ENV) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SLOW_SPEF=$(call HANDOFF_SPEF,slow) \
	  FAST_SPEF=$(call HANDOFF_SPEF,fast) MODE_SDC=$@ \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/mode_sdc.tcl > $(HANDOFF_WORK)/sdc_$*/readback.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$*/readback.log; rm -f $@; exit 1; }

# Timing model of a mode at a corner, the flat port timing, and the model read as a black box
define handoff_views
$(call HANDOFF_LIB,$(1),$(2)): $(call HANDOFF_SPEF,$(2)) $(HANDOFF_WORK)/$(1)_nodrive.sdc \
  $(HANDOFF_SCRIPTS)/model.tcl $(HANDOFF_SCRIPTS)/load.tcl
	mkdir -p $$(dir $$@)
	$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) CORNER_LIBS="$(HANDOFF_LIBS_$(2))" SPEF_FILE=$(call HANDOFF_SPEF,$(2)) \
	  MODE_SDC=$(HANDOFF_WORK)/$(1)_nodrive.sdc LIBRARY_NAME=$(DESIGN)_$(1)_$(2) LIB_FILE=$$@ \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/model_$(1)_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_WORK)/$(1)_$(2)/flat.log: $(call HANDOFF_SPEF,$(2)) constraints/$(1).sdc $(wildcard constraints/*.sdc) \
  $(HANDOFF_SCRIPTS)/flat.tcl $(HANDOFF_SCRIPTS)/ports.tcl $(HANDOFF_SCRIPTS)/load.tcl
	mkdir -p $$(dir $$@)
	$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) CORNER_LIBS="$(HANDOFF_LIBS_$(2))" SPEF_FILE=$(call HANDOFF_SPEF,$(2)) \
	  MODE_SDC=constraints/$(1).sdc RESOLVED_SDC=$(HANDOFF_WORK)/$(1)_$(2)/resolved.sdc \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/flat.tcl > $$@.tmp 2>&1 \
	  || { tail -5 $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(HANDOFF_WORK)/$(1)_$(2)/blackbox.log: $(call HANDOFF_LIB,$(1),$(2)) $(HANDOFF_WORK)/$(1)_$(2)/flat.log \
  $(HANDOFF_SCRIPTS)/blackbox.tcl $(HANDOFF_SCRIPTS)/blackbox_top.py $(HANDOFF_SCRIPTS)/netlist_ports.py
	python3 $(HANDOFF_SCRIPTS)/blackbox_top.py --resolved-sdc $(HANDOFF_WORK)/$(1)_$(2)/resolved.sdc \
	  --flat-log $(HANDOFF_WORK)/$(1)_$(2)/flat.log --netlist $(HANDOFF_RESULTS)/6_final.v --design $(DESIGN) \
	  --top $(DESIGN)_blackbox --top-sdc $(HANDOFF_WORK)/$(1)_$(2)/top.sdc --top-verilog $(HANDOFF_WORK)/$(1)_$(2)/top.v
	CORNER_LIBS="$(firstword $(HANDOFF_LIBS_$(2)))" LIB_FILE=$(call HANDOFF_LIB,$(1),$(2)) \
	  TOP_VERILOG=$(HANDOFF_WORK)/$(1)_$(2)/top.v TOP_NAME=$(DESIGN)_blackbox TOP_SDC=$(HANDOFF_WORK)/$(1)_$(2)/top.sdc \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/blackbox.tcl > $$@.tmp 2>&1 \
	  || { tail -5 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(mode),$(corner)))))

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).scandef \
  $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner))) \
  $(foreach mode,$(MODES),$(call HANDOFF_SDC,$(mode))) \
  $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_LIB,$(mode),$(corner)))) \
  $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/$(pair)/blackbox.log)

# Every view, then the checks on them
handoff: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_DIR)/checks
	status=0; \
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_cells.py --gds $(HANDOFF_DIR)/$(DESIGN).gds --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --design $(DESIGN) --macros $(MACRO_NAMES) > $(HANDOFF_DIR)/checks/gds.txt || status=1; \
	cat $(HANDOFF_DIR)/checks/gds.txt; \
	python3 $(HANDOFF_SCRIPTS)/check_lef.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --design $(DESIGN) \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --pins $(HANDOFF_WORK)/pins.txt --power-config $(HANDOFF_POWER) \
	  > $(HANDOFF_DIR)/checks/lef.txt || status=1; \
	cat $(HANDOFF_DIR)/checks/lef.txt; \
	python3 $(HANDOFF_SCRIPTS)/chains.py --scandef $(HANDOFF_DIR)/$(DESIGN).scandef --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --chains $(SCAN_CHAIN_COUNT) --summary $(HANDOFF_DIR)/$(DESIGN)_chains.txt > $(HANDOFF_DIR)/checks/chains.txt || status=1; \
	cat $(HANDOFF_DIR)/checks/chains.txt; \
	rm -f $(HANDOFF_DIR)/checks/sdc.txt; \
	for mode in $(MODES); do \
	  python3 $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $(HANDOFF_DIR)/sdc/$(DESIGN)_$$mode.sdc \
	    --written $(HANDOFF_WORK)/sdc_$$mode/written.log --readback $(HANDOFF_WORK)/sdc_$$mode/readback.log \
	    >> $(HANDOFF_DIR)/checks/sdc.txt || status=1; \
	done; \
	cat $(HANDOFF_DIR)/checks/sdc.txt; \
	python3 $(HANDOFF_SCRIPTS)/compare_ports.py --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF_DIR)/checks/ports.rpt \
	  $(foreach pair,$(HANDOFF_PAIRS),--run $(subst _, ,$(pair)) $(HANDOFF_WORK)/$(pair)/flat.log $(HANDOFF_WORK)/$(pair)/blackbox.log) \
	  || status=1; \
	echo "handoff: `[ $$status -eq 0 ] && echo PASS || echo FAIL`, views in $(HANDOFF_DIR)"; \
	exit $$status

# Each check on a faulty copy of its view, which it must fail
HANDOFF_BAD = $(BUILD)/handoff-selftest
HANDOFF_BAD_PAIR = $(HANDOFF_WORK)/func_slow

define handoff_expect_fail
	if [ $$result -ne 0 ] && grep -q "$(2)" $(HANDOFF_BAD)/$(1).log; then \
	  echo "handoff-selftest: $(1) PASS, the check fails: `grep -m1 "$(2)" $(HANDOFF_BAD)/$(1).log`"; \
	else \
	  echo "handoff-selftest: $(1) FAIL, the faulty copy was not caught"; tail -3 $(HANDOFF_BAD)/$(1).log; status=1; \
	fi
endef

handoff-selftest:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	status=0; \
	python3 $(HANDOFF_SCRIPTS)/bad_copy.py lef-drop-pin $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_BAD)/missing_pin.lef --name 'in_data[5]'; \
	python3 $(HANDOFF_SCRIPTS)/check_lef.py --lef $(HANDOFF_BAD)/missing_pin.lef --design $(DESIGN) \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --pins $(HANDOFF_WORK)/pins.txt --power-config $(HANDOFF_POWER) \
	  > $(HANDOFF_BAD)/lef_pin.log 2>&1; result=$$?; \
	$(call handoff_expect_fail,lef_pin,has no pin); \
	python3 $(HANDOFF_SCRIPTS)/bad_copy.py power-shift $(HANDOFF_POWER) $(HANDOFF_BAD)/power.toml --shift 40; \
	python3 $(HANDOFF_SCRIPTS)/supply_pins.py $(HANDOFF_WORK)/abstract.lef $(HANDOFF_BAD)/feed.lef \
	  --power-config $(HANDOFF_BAD)/power.toml > $(HANDOFF_BAD)/feed_points.log 2>&1; result=$$?; \
	$(call handoff_expect_fail,feed_points,lies on no); \
	python3 $(HANDOFF_SCRIPTS)/bad_copy.py scandef-rename $(HANDOFF_DIR)/$(DESIGN).scandef $(HANDOFF_BAD)/renamed.scandef; \
	python3 $(HANDOFF_SCRIPTS)/chains.py --scandef $(HANDOFF_BAD)/renamed.scandef --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --chains $(SCAN_CHAIN_COUNT) --summary $(HANDOFF_BAD)/chains.txt > $(HANDOFF_BAD)/chains.log 2>&1; result=$$?; \
	$(call handoff_expect_fail,chains,is not in the netlist); \
	python3 $(HANDOFF_SCRIPTS)/bad_copy.py sdc-source $(call HANDOFF_SDC,func) $(HANDOFF_BAD)/sourced.sdc; \
	python3 $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $(HANDOFF_BAD)/sourced.sdc --written $(HANDOFF_WORK)/sdc_func/written.log \
	  --readback $(HANDOFF_WORK)/sdc_func/readback.log > $(HANDOFF_BAD)/sdc_source.log 2>&1; result=$$?; \
	$(call handoff_expect_fail,sdc_source,sources a file); \
	python3 $(HANDOFF_SCRIPTS)/bad_copy.py sdc-hold $(call HANDOFF_SDC,func) $(HANDOFF_BAD)/hold.sdc; \
	$(HANDOFF_ENV) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SLOW_SPEF=$(call HANDOFF_SPEF,slow) \
	  FAST_SPEF=$(call HANDOFF_SPEF,fast) MODE_SDC=$(HANDOFF_BAD)/hold.sdc \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/mode_sdc.tcl > $(HANDOFF_BAD)/hold_readback.log 2>&1; \
	python3 $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $(HANDOFF_BAD)/hold.sdc --written $(HANDOFF_WORK)/sdc_func/written.log \
	  --readback $(HANDOFF_BAD)/hold_readback.log > $(HANDOFF_BAD)/sdc_value.log 2>&1; result=$$?; \
	$(call handoff_expect_fail,sdc_value,with the mode's own files); \
	python3 $(HANDOFF_SCRIPTS)/bad_copy.py spef-drop $(call HANDOFF_SPEF,slow) $(HANDOFF_BAD)/short.spef --count 100; \
	$(HANDOFF_ENV) CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" SPEF_FILE=$(HANDOFF_BAD)/short.spef CHECK_ONLY=1 \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/spef.tcl > $(HANDOFF_BAD)/spef.log 2>&1; result=$$?; \
	$(call handoff_expect_fail,spef,without full parasitics); \
	python3 $(HANDOFF_SCRIPTS)/bad_copy.py lib-late-arc $(call HANDOFF_LIB,func,slow) $(HANDOFF_BAD)/late_arc.lib \
	  --name 'out_data[0]' --shift 1.0; \
	CORNER_LIBS="$(firstword $(SLOW_LIBS))" LIB_FILE=$(HANDOFF_BAD)/late_arc.lib TOP_VERILOG=$(HANDOFF_BAD_PAIR)/top.v \
	  TOP_NAME=$(DESIGN)_blackbox TOP_SDC=$(HANDOFF_BAD_PAIR)/top.sdc \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/blackbox.tcl > $(HANDOFF_BAD)/late_arc_blackbox.log 2>&1; \
	python3 $(HANDOFF_SCRIPTS)/compare_ports.py --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF_BAD)/ports.rpt \
	  --run func slow $(HANDOFF_BAD_PAIR)/flat.log $(HANDOFF_BAD)/late_arc_blackbox.log > $(HANDOFF_BAD)/liberty.log 2>&1; \
	  result=$$?; grep "miss:" $(HANDOFF_BAD)/ports.rpt >> $(HANDOFF_BAD)/liberty.log; \
	$(call handoff_expect_fail,liberty,out_data\[0\] setup); \
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/bad_copy.py gds-clear $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_BAD)/cleared.gds \
	  --name $(lastword $(MACRO_NAMES)); \
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_cells.py --gds $(HANDOFF_BAD)/cleared.gds --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --design $(DESIGN) --macros $(MACRO_NAMES) > $(HANDOFF_BAD)/gds.log 2>&1; result=$$?; \
	$(call handoff_expect_fail,gds,is empty); \
	echo "handoff-selftest: `[ $$status -eq 0 ] && echo PASS || echo FAIL`"; \
	exit $$status
