# Netlist simulations

.PHONY: placed-netlist scan-sim reset-x-sim netlist-bist scan-capture tap-sim netlist-sims-selftest

NETLIST_SIMS = build/netlist_sims
NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHAIN_REPORT ?= $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
NETLIST_SIM_THREADS ?= 2

# Planted memory faults, one a macro named as in the register map. Stuck cells as
# MACRO:ADDRESS:BIT:VALUE in a payload, a list and a 256x32 macro of the three groups; stuck
# functional pins between wrapper and macro as MACRO:PIN:BIT:VALUE.
BIST_CELL_FAULTS ?= PAY1:300:40:0,LST2:77:5:1,TUP1:165:13:1
BIST_PIN_FAULTS ?= LOG0:A_DIN:21:0,DEG2:A_ADDR:4:1,DEG0:A_BM:7:1

# Simulator in four states from an unknown start, zero delay, kit models by path
NETLIST_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETLIST_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
  +define+FUNCTIONAL +incdir+tb/netlist \
  $(NETLIST_CELL_MODELS)/sg13g2_udp.v $(NETLIST_CELL_MODELS)/sg13g2_stdcell.v \
  $(NETLIST_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACRO_NAMES),$(NETLIST_SRAM_MODELS)/$(macro).v)
NETLIST_RUN = bash scripts/netlist/run_bench.sh

define netlist_need_file
	@test -f $(2) || { echo "$(1): FAIL, no file $(2)"; exit 1; }
endef

# Netlist with the scan ports from the placed database
placed-netlist:
	mkdir -p $(NETLIST_SIMS)
	ODB_FILE=$(PLACED_ODB) NETLIST_FILE=$(NETLIST_SIMS)/placed.v DROP_PORTS="" \
	  $(LAYOUT_TOOL) -exit flow/write_netlist.tcl > $(NETLIST_SIMS)/placed.v.log 2>&1
	@echo "placed-netlist: $(NETLIST_SIMS)/placed.v"

# Shift through every chain
scan-sim:
	$(call netlist_need_file,scan-sim,$(NETLIST))
	$(call netlist_need_file,scan-sim,$(CHAIN_REPORT))
	$(NETLIST_RUN) scan-sim scan $(NETLIST_SIMS)/scan.log -- \
	  $(NETLIST_SIM) $(NETLIST) tb/netlist/scan_shift_tb.sv --top scan_shift_tb +chain_report=$(CHAIN_REPORT)

# No unknown control output after the minimum resets
reset-x-sim:
	$(call netlist_need_file,reset-x-sim,$(NETLIST))
	$(NETLIST_RUN) reset-x-sim reset $(NETLIST_SIMS)/reset_x.log -- \
	  $(NETLIST_SIM) $(NETLIST) tb/netlist/reset_x_tb.sv --top reset_x_tb

# Memory BIST from the register port and from the TAP, on good memories, with stuck cells and
# with stuck functional pins
NETLIST_BIST_BENCH = $(NETLIST_SIM) tb/netlist/sram_stuck_bit.sv tb/netlist/netlist_bist_tb.sv --top netlist_bist_tb

netlist-bist:
	$(call netlist_need_file,netlist-bist,$(NETLIST))
	$(NETLIST_RUN) netlist-bist-good bist $(NETLIST_SIMS)/bist_good.log -- $(NETLIST_BIST_BENCH) $(NETLIST)
	$(NETLIST_RUN) netlist-bist-cells bist $(NETLIST_SIMS)/bist_cells.log -- $(NETLIST_BIST_BENCH) $(NETLIST) \
	  +cell_faults=$(BIST_CELL_FAULTS)
	$(NETLIST_RUN) netlist-bist-pins bist $(NETLIST_SIMS)/bist_pins.log -- $(NETLIST_BIST_BENCH) $(NETLIST) \
	  +pin_faults=$(BIST_PIN_FAULTS)

# One capture cycle from a loaded pattern, against the RTL loaded with the same pattern. Every
# unit clock is enabled, the XOR lanes of both engines accumulate, one elimination row is
# written, and the indexes that the RTL reads past a vector's end stay in range. Past the
# end the RTL reads x, which a condition takes as false, while the netlist may read any
# entry, so one bit of each such index is held at 0: the 12-entry FIFOs' read pointers stay
# at 0 to 3 and 8 to 11, the six-field selects at 0, 1, 4 and 5, the three-field selects at
# 0 and 2. first_seen is 0 because the netlist may use that it is never set outside the
# idle phase.
CAPTURE_DIR = $(NETLIST_SIMS)/capture
CAPTURE_SEED ?= 1
CAPTURE_RTL_FILES ?= $(RTL_FILES)
CAPTURE_SETTINGS = --set '*clk_en=1' \
  --set 'u_fec_core.u_payload_engine.sum_valid[3]=1' --set 'u_fec_core.u_payload_engine.sum_kind[3][1]=1' \
  --set 'u_fec_core.u_payload_engine.sum_kind[3][0]=0' --set 'u_fec_core.u_payload_engine.sum_zero[3]=0' \
  --set 'u_fec_core.u_output_unit.sum_valid[3]=1' --set 'u_fec_core.u_output_unit.sum_first[3]=0' \
  --set 'u_fec_core.u_elim_array.rows[3].u_row.write_en=1' \
  --set 'u_fec_core.u_elim_array.column[6]=0' --set 'u_fec_core.u_elim_array.column[5]=0' \
  --set 'u_fec_core.u_payload_engine.record_column[5]=0' --set 'u_fec_core.u_peel_engine.peel.return_field[7]=0' \
  --set 'u_fec_core.first_seen=0' \
  --set 'u_fec_core.u_payload_engine.u_lookup_fifo.read_pointer[2]=0' \
  --set 'u_fec_core.u_payload_engine.u_gather_fifo.read_pointer[2]=0' \
  --set 'u_fec_core.u_payload_engine.lst_tag_field[3][1]=0' --set 'u_fec_core.u_payload_engine.log_field[0]=0' \
  --set 'u_fec_core.u_payload_engine.rip_tag_field[3][0]=0' --set 'u_fec_core.u_peel_engine.builder.stream.field[1]=0' \
  --set 'u_fec_core.u_peel_engine.peel.word_tag[*][22]=0' --set 'u_fec_core.u_peel_engine.peel.emit_field_next[1]=0'

# Pattern and RTL reference in folder $(1)
define capture_reference
	mkdir -p $(1)
	python3 scripts/netlist/scan_chains.py $(SCANDEF) $(1)/capture_flops.svh capture --seed $(CAPTURE_SEED) \
	  $(CAPTURE_SETTINGS) > $(1)/pattern.log || { cat $(1)/pattern.log; exit 1; }
	$(NETLIST_RUN) scan-capture-rtl capture-rtl $(1)/rtl.log -- $(NETLIST_SIM) +incdir+$(1) $(CAPTURE_RTL_FILES) \
	  tb/netlist/sram_fill.sv tb/netlist/capture_rtl_tb.sv --top capture_rtl_tb +expected=$(1)/expected.txt
endef

CAPTURE_BENCH = tb/netlist/sram_fill.sv tb/netlist/scan_capture_tb.sv --top scan_capture_tb

scan-capture:
	$(call netlist_need_file,scan-capture,$(NETLIST))
	$(call netlist_need_file,scan-capture,$(SCANDEF))
	$(call capture_reference,$(CAPTURE_DIR))
	$(NETLIST_RUN) scan-capture capture $(CAPTURE_DIR)/netlist.log -- $(NETLIST_SIM) +incdir+$(CAPTURE_DIR) $(NETLIST) \
	  $(CAPTURE_BENCH) +expected=$(CAPTURE_DIR)/expected.txt

# IDCODE, BYPASS, SCAN_MODE and the BIST instructions after tap_trst_n, then every transition of
# the controller. Both benches run even when the first fails, and each reports its own result.
tap-sim:
	$(call netlist_need_file,tap-sim,$(NETLIST))
	status=0; \
	$(NETLIST_RUN) tap-sim tap $(NETLIST_SIMS)/tap.log -- $(NETLIST_SIM) $(NETLIST) tb/netlist/tap_tb.sv --top tap_tb \
	  || status=1; \
	$(NETLIST_RUN) tap-walk-sim tap-walk $(NETLIST_SIMS)/tap_walk.log -- $(NETLIST_SIM) $(NETLIST) \
	  tb/netlist/tap_walk_tb.sv --top tap_walk_tb || status=1; \
	exit $$status

# Each bench must fail on a faulty copy of the netlist or a wrong expectation, and the scan
# and BIST benches must still pass with every other clock pin six buffers late. The BIST bench
# must also find a stuck pin tied in the netlist, at the address its own model of the pass gives.
NETLIST_SELFTEST = $(NETLIST_SIMS)/selftest
NETLIST_VARIANT = python3 scripts/netlist/netlist_variant.py $(NETLIST)

netlist-sims-selftest:
	$(call netlist_need_file,netlist-sims-selftest,$(NETLIST))
	$(call netlist_need_file,netlist-sims-selftest,$(CHAIN_REPORT))
	mkdir -p $(NETLIST_SELFTEST)
	$(NETLIST_VARIANT) $(NETLIST_SELFTEST)/short_chain.v skip-scan-flop --chain 9 --depth 100
	$(NETLIST_RUN) selftest-scan scan $(NETLIST_SELFTEST)/scan.log --expect-fail "chain  9 MISMATCH: length [0-9]+ in the report, [0-9]+ in the netlist" -- \
	  $(NETLIST_SIM) $(NETLIST_SELFTEST)/short_chain.v tb/netlist/scan_shift_tb.sv --top scan_shift_tb +chain_report=$(CHAIN_REPORT)
	$(NETLIST_VARIANT) $(NETLIST_SELFTEST)/no_tap_reset.v tie-input --port tap_trst_n --value 1
	$(NETLIST_RUN) selftest-reset-tap reset $(NETLIST_SELFTEST)/reset_tap.log --expect-fail "reset: FAIL unknown control output" -- \
	  $(NETLIST_SIM) $(NETLIST_SELFTEST)/no_tap_reset.v tb/netlist/reset_x_tb.sv --top reset_x_tb
	$(NETLIST_VARIANT) $(NETLIST_SELFTEST)/no_core_reset.v tie-input --port core_rst_n --value 1
	$(NETLIST_RUN) selftest-reset-core reset $(NETLIST_SELFTEST)/reset_core.log --expect-fail "reset: FAIL .*(in_ready|out_valid) x" -- \
	  $(NETLIST_SIM) $(NETLIST_SELFTEST)/no_core_reset.v tb/netlist/reset_x_tb.sv --top reset_x_tb
	$(NETLIST_RUN) selftest-bist bist $(NETLIST_SELFTEST)/bist.log --expect-fail "first failing address [0-9]+, expected [0-9]+" -- \
	  $(NETLIST_BIST_BENCH) $(NETLIST) +cell_faults=$(BIST_CELL_FAULTS) +wrong_expectation
	$(NETLIST_VARIANT) $(NETLIST_SELFTEST)/stuck_pin.v tie-pin --instance u_lst1.u_macro --pin A_DIN --bit 21 --value 0
	$(NETLIST_RUN) selftest-bist-stuck-pin bist $(NETLIST_SELFTEST)/bist_stuck_pin.log --expect-fail "macro 9 \(LST1\) reported failing" -- \
	  $(NETLIST_BIST_BENCH) $(NETLIST_SELFTEST)/stuck_pin.v
	$(NETLIST_RUN) selftest-bist-stuck-pin-found bist $(NETLIST_SELFTEST)/bist_stuck_pin_found.log -- \
	  $(NETLIST_BIST_BENCH) $(NETLIST_SELFTEST)/stuck_pin.v +pin_faults=LST1:A_DIN:21:0
	$(call capture_reference,$(NETLIST_SELFTEST)/capture)
	$(NETLIST_VARIANT) $(NETLIST_SELFTEST)/lane.v invert-data --instance 'u_fec_core.u_payload_engine.u_lanes.sum[5]'
	$(NETLIST_RUN) selftest-capture-lane capture $(NETLIST_SELFTEST)/capture_lane.log --expect-fail "MISMATCH .* u_fec_core.u_payload_engine.u_lanes.sum\[5\]:" -- \
	  $(NETLIST_SIM) +incdir+$(NETLIST_SELFTEST)/capture $(NETLIST_SELFTEST)/lane.v $(CAPTURE_BENCH) +expected=$(NETLIST_SELFTEST)/capture/expected.txt
	$(NETLIST_VARIANT) $(NETLIST_SELFTEST)/row.v invert-data --instance 'u_fec_core.u_elim_array.rows[3].u_row.coef[7]'
	$(NETLIST_RUN) selftest-capture-row capture $(NETLIST_SELFTEST)/capture_row.log --expect-fail "MISMATCH .* u_fec_core.u_elim_array.rows\[3\].u_row.coef\[7\]:" -- \
	  $(NETLIST_SIM) +incdir+$(NETLIST_SELFTEST)/capture $(NETLIST_SELFTEST)/row.v $(CAPTURE_BENCH) +expected=$(NETLIST_SELFTEST)/capture/expected.txt
	$(NETLIST_VARIANT) $(NETLIST_SELFTEST)/no_tdi.v tie-input --port tap_tdi --value 0
	$(NETLIST_RUN) selftest-tap tap $(NETLIST_SELFTEST)/tap.log --expect-fail "tap: MISMATCH IDCODE: data register of -1 bits" -- \
	  $(NETLIST_SIM) $(NETLIST_SELFTEST)/no_tdi.v tb/netlist/tap_tb.sv --top tap_tb
	$(NETLIST_VARIANT) $(NETLIST_SELFTEST)/late_clocks.v delay-clocks --buffers 6
	$(NETLIST_RUN) selftest-scan-late-clocks scan $(NETLIST_SELFTEST)/scan_late_clocks.log -- \
	  $(NETLIST_SIM) $(NETLIST_SELFTEST)/late_clocks.v tb/netlist/scan_shift_tb.sv --top scan_shift_tb +chain_report=$(CHAIN_REPORT)
	$(NETLIST_RUN) selftest-bist-late-clocks bist $(NETLIST_SELFTEST)/bist_late_clocks.log -- \
	  $(NETLIST_BIST_BENCH) $(NETLIST_SELFTEST)/late_clocks.v +cell_faults=$(BIST_CELL_FAULTS)
	rm -f $(NETLIST_SELFTEST)/*.v
