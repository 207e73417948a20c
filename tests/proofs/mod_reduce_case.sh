#!/usr/bin/env bash
# Remainder pipeline against a copy with one register changed
set -euo pipefail

proofs=$1
name=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)

# Pair every signal with its namesake and prove every pair by induction over the clock. Stage
# 7's select and the logic of stage 8 that reads it stay unpaired, because they differ while the
# reset is low, so the proof may not assume them equal.
python3 "$here/mutate.py" "$proofs/mod_reduce.json" "$proofs/mod_reduce_gold.json" --module mod_reduce \
  --rename mod_reduce_gold
python3 "$here/mutate.py" "$proofs/mod_reduce.json" "$proofs/$name.json" --module mod_reduce \
  --rename mod_reduce_mutant "$@"
yosys -q -l "$proofs/$name.log" -p "read_json $proofs/mod_reduce_gold.json; read_json $proofs/$name.json; \
  async2sync; equiv_make -blacklist $here/mod_reduce_unpaired.txt mod_reduce_gold mod_reduce_mutant equiv; \
  hierarchy -top equiv; equiv_simple; equiv_induct; equiv_status -assert"
grep -o "[0-9]* are proven and 0 are unproven" "$proofs/$name.log"
