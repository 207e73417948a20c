#!/usr/bin/env bash
# TAP controller against a copy with one case item of its next state moved
set -euo pipefail

proofs=$1
item=$2
bit=$3
name=$4
here=$(cd "$(dirname "$0")" && pwd)

# Pair every flop and output with its namesake and prove each pair equal from the pairs it
# depends on. The case multiplexer is expanded to a tree first, as the mutant check simulates it.
python3 "$here/mutate.py" "$proofs/tap_ctrl.json" "$proofs/tap_ctrl_gold.json" --module tap_ctrl --rename tap_ctrl_gold
python3 "$here/mutate.py" "$proofs/tap_ctrl.json" "$proofs/$name.json" --module tap_ctrl --rename tap_ctrl_mutant \
  --flip-case-item state state_next "$item" "$bit"
yosys -q -l "$proofs/$name.log" -p "read_json $proofs/tap_ctrl_gold.json; read_json $proofs/$name.json; \
  pmuxtree; async2sync; equiv_make tap_ctrl_gold tap_ctrl_mutant equiv; hierarchy -top equiv; \
  equiv_simple; equiv_status -assert"
grep -m1 -o "[0-9]* are proven and 0 are unproven" "$proofs/$name.log"
