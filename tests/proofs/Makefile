# Proofs that surviving mutants change no output

# Output folder; give your own
ROOT := $(abspath ../..)
PROOF_DIR ?= $(ROOT)/build/proofs
FRONT_END = proc; flatten; opt_clean

.PHONY: all tap-update-dr mod-reduce-reset selftest

all: tap-update-dr mod-reduce-reset

# Read a module with the front end, to JSON
# $(1) top, $(2) files, $(3) output
define front_end
	mkdir -p $(PROOF_DIR)
	cd $(ROOT) && yosys -q -l $(3).log -p "read_slang --top $(1) $(2); $(FRONT_END); write_json $(3)"
endef

# The TAP controller with its Update-DR case item moved from 8 to 9
tap-update-dr:
	$(call front_end,tap_ctrl,rtl/tap_ctrl.v rtl/sync_2ff.v,$(PROOF_DIR)/tap_ctrl.json)
	@result=$$(bash tap_case_item.sh $(PROOF_DIR) 8 0 tap_update_dr) \
	  || { echo "tap-update-dr: FAIL, see $(PROOF_DIR)/tap_update_dr.log"; exit 1; }; \
	echo "tap-update-dr: PASS, $$result"

# The remainder pipeline with the select of stage 7 never reset. With the reset sampled at the
# clock, as in the mutant check's simulation, every flop and output of the two copies is proved
# to stay equal from one edge to the next. The select differs only while the reset is low, and
# stage 8, which reads it, is then held in reset too. Both copies leave a reset equal, since
# the select loads stage 6's, which the reset holds at 0.
mod-reduce-reset:
	$(call front_end,mod_reduce -G TAG_WIDTH=7,rtl/mod_reduce.v,$(PROOF_DIR)/mod_reduce.json)
	@result=$$(bash mod_reduce_case.sh $(PROOF_DIR) mod_reduce_reset --drop-reset 'step_pair[7].select_q') \
	  || { echo "mod-reduce-reset: FAIL, see $(PROOF_DIR)/mod_reduce_reset.log"; exit 1; }; \
	echo "mod-reduce-reset: PASS, $$result"

# Each proof must fail on a change that does alter the design: the Exit1-DR case item moved
# from 5 to 4, and stage 7's select stuck at 1 in place of a lost reset
selftest:
	$(call front_end,tap_ctrl,rtl/tap_ctrl.v rtl/sync_2ff.v,$(PROOF_DIR)/tap_ctrl.json)
	$(call front_end,mod_reduce -G TAG_WIDTH=7,rtl/mod_reduce.v,$(PROOF_DIR)/mod_reduce.json)
	if bash tap_case_item.sh $(PROOF_DIR) 5 0 tap_exit1_dr > /dev/null 2>&1; then \
	  echo "selftest: FAIL, the TAP proof passed with the Exit1-DR case item moved"; exit 1; fi
	@echo "selftest: PASS, the TAP proof fails with the Exit1-DR case item moved"
	if bash mod_reduce_case.sh $(PROOF_DIR) mod_reduce_stuck --stick 'step_pair[7].select_q' 1 \
	  > /dev/null 2>&1; then \
	  echo "selftest: FAIL, the remainder proof passed with stage 7's select stuck at 1"; exit 1; fi
	@echo "selftest: PASS, the remainder proof fails with stage 7's select stuck at 1"
