# Lockstep runs for surviving mutants

# Output folder; give your own
ROOT := $(abspath ../..)
LOCKSTEP_DIR ?= $(ROOT)/build/lockstep

.PHONY: all pay6-func-en log-want selftest

all: pay6-func-en log-want

# PAY6's collar requesting the functional port in every BIST cycle
pay6-func-en:
	bash run.sh $(LOCKSTEP_DIR) pay6_func_en_stuck_1

# The peel-order log reader issuing past the peel count
log-want:
	bash run.sh $(LOCKSTEP_DIR) log_want_without_count

# The comparison must see a fault that does change the outputs: PAY6's collar never requesting
selftest:
	bash run.sh $(LOCKSTEP_DIR) pay6_func_en_stuck_0 --expect-difference
