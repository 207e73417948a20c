# Routed-design recipes

.PHONY: routed-checks routed-checks-selftest

ROUTED_DIR = $(BUILD)/routed
ROUTED_ODB ?= $(FLOW_RESULTS)/6_final.odb
ROUTED_SPEF ?= $(wildcard $(FLOW_RESULTS)/6_final.spef)
ROUTED_PENDING = signoff/pending
ROUTED_CONGESTION ?= $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/base/congestion.rpt
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(MACRO_NAMES),$(IHP_REFS)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
ROUTED_ENV = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SPEF_FILE=$(ROUTED_SPEF) \
  RC_FILE=$(CURDIR)/flow/set_rc.tcl \
  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Time one mode: database, mode, constraints, log
define routed_timing
	echo "routed-checks: timing $(2) with $(3)"; \
	$(ROUTED_ENV) ODB_FILE=$(1) MODE=$(2) MODE_SDC=$(3) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/layout/routed_timing.tcl > $(4) 2>&1 \
	  || { tail -5 $(4); status=1; }
endef

# Check macros, supplies and wires: database, log
define routed_layout
	echo "routed-checks: layout of $(1)"; \
	ODB_FILE=$(1) $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/layout/routed_layout.tcl > $(2) 2>&1 \
	  || { tail -5 $(2); status=1; }
endef

# Time every mode at both corners, check the layout, read the global route's overflow, and
# judge them against the pending list
routed-checks:
	rm -rf $(ROUTED_DIR)
	mkdir -p $(ROUTED_DIR)
	status=0; \
	for mode in $(MODES); do \
	  $(call routed_timing,$(ROUTED_ODB),$$mode,constraints/$$mode.sdc,$(ROUTED_DIR)/$$mode.log); \
	done; \
	$(call routed_layout,$(ROUTED_ODB),$(ROUTED_DIR)/layout.log); \
	python3 scripts/layout/overflow.py $(ROUTED_CONGESTION) > $(ROUTED_DIR)/overflow.log; \
	python3 scripts/layout/routed_judge.py --pending $(ROUTED_PENDING) --modes $(MODES) \
	  --timing $(foreach m,$(MODES),$(ROUTED_DIR)/$(m).log) --layout $(ROUTED_DIR)/layout.log \
	  --overflow $(ROUTED_DIR)/overflow.log > $(ROUTED_DIR)/verdict.txt || status=1; \
	cat $(ROUTED_DIR)/verdict.txt; \
	exit $$status

# Bad copies of the constraints and the database, each of which one check must fail. The
# judge gets an empty pending list, so that no listed miss can hide a failure.
SELFTEST_DIR = $(BUILD)/routed_selftest

# Expect the judge to fail a key: log names, key
define routed_expect
	python3 scripts/layout/routed_judge.py --pending /dev/null $(1) > $(SELFTEST_DIR)/verdict.txt; \
	judged=$$?; \
	grep -E "^routed_$(2) .*FAIL" $(SELFTEST_DIR)/verdict.txt; \
	if [ $$judged -ne 0 ] && grep -qE "^routed_$(2) .*FAIL" $(SELFTEST_DIR)/verdict.txt; then \
	  echo "routed-checks-selftest: PASS, routed_$(2) fails as it must"; \
	else \
	  echo "routed-checks-selftest: FAIL, routed_$(2) was not failed"; status=1; \
	fi
endef

routed-checks-selftest:
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	sed 's/get_ports scan_en\]/get_ports scan_enn]/' constraints/func.sdc > $(SELFTEST_DIR)/func_typo.sdc
	sed '/io_ports.sdc/d' constraints/func.sdc > $(SELFTEST_DIR)/func_no_ports.sdc
	cp constraints/shift.sdc $(SELFTEST_DIR)/shift_tight.sdc
	printf '%s\n' "set_clock_uncertainty -setup 45.0 [all_clocks]" "set_clock_uncertainty -hold 5.0 [all_clocks]" \
	  >> $(SELFTEST_DIR)/shift_tight.sdc
	status=0; \
	$(call routed_timing,$(ROUTED_ODB),func,$(SELFTEST_DIR)/func_typo.sdc,$(SELFTEST_DIR)/typo.log); \
	$(call routed_expect,--timing $(SELFTEST_DIR)/typo.log,unmatched_constraints_func); \
	$(call routed_timing,$(ROUTED_ODB),func,$(SELFTEST_DIR)/func_no_ports.sdc,$(SELFTEST_DIR)/no_ports.log); \
	$(call routed_expect,--timing $(SELFTEST_DIR)/no_ports.log,unconstrained_endpoints_func); \
	$(call routed_timing,$(ROUTED_ODB),shift,$(SELFTEST_DIR)/shift_tight.sdc,$(SELFTEST_DIR)/tight.log); \
	$(call routed_expect,--timing $(SELFTEST_DIR)/tight.log,setup_slack_shift_slow); \
	$(call routed_expect,--timing $(SELFTEST_DIR)/tight.log,hold_slack_shift_fast); \
	printf '%s\n' "violation type: Vertical congestion" "	srcs: net:a net:b" \
	  "	comment: capacity:20 usage:23 congestion:3" "	bbox = (0.0, 0.0) - (7.2, 7.2) on Layer -" \
	  > $(SELFTEST_DIR)/congestion.rpt; \
	python3 scripts/layout/overflow.py $(SELFTEST_DIR)/congestion.rpt > $(SELFTEST_DIR)/overflow.log; \
	$(call routed_expect,--overflow $(SELFTEST_DIR)/overflow.log,global_route_overflow); \
	python3 scripts/layout/overflow.py $(SELFTEST_DIR)/missing.rpt > $(SELFTEST_DIR)/overflow_missing.log; \
	$(call routed_expect,--overflow $(SELFTEST_DIR)/overflow_missing.log,global_route_overflow); \
	for kind in macro_overlap macro_off_grid wire_removed supply_pin_open supply_unwired; do \
	  echo "routed-checks-selftest: bad copy $$kind"; \
	  ODB_FILE=$(ROUTED_ODB) BAD_KIND=$$kind BAD_ODB_FILE=$(SELFTEST_DIR)/bad.odb \
	    $(LAYOUT_TOOL) -threads $(THREADS) -exit scripts/layout/routed_bad_copy.tcl > $(SELFTEST_DIR)/$$kind.copy.log 2>&1 \
	    || { tail -5 $(SELFTEST_DIR)/$$kind.copy.log; status=1; continue; }; \
	  grep "^routed_bad_copy" $(SELFTEST_DIR)/$$kind.copy.log; \
	  case $$kind in \
	    macro_*) key=illegal_macros ;; wire_*) key=unrouted_nets ;; *) key=unconnected_supplies ;; \
	  esac; \
	  $(call routed_layout,$(SELFTEST_DIR)/bad.odb,$(SELFTEST_DIR)/$$kind.log); \
	  $(call routed_expect,--layout $(SELFTEST_DIR)/$$kind.log,$$key); \
	  rm -f $(SELFTEST_DIR)/bad.odb; \
	done; \
	echo "routed-checks-selftest: `[ $$status -eq 0 ] && echo PASS || echo FAIL`"; \
	exit $$status
