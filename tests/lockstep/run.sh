#!/usr/bin/env bash
# Lockstep runs with and without a planted fault
set -uo pipefail

# usage: run.sh OUT FAULT [--expect-difference]

out=$1
fault=$2
expect=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Runs that reach each fault
case "$fault" in
  pay6_func_en_stuck_0|pay6_func_en_stuck_1)
    runs="elmali_fec_tb:bist elmali_fec_extra_tb:bist_faults elmali_fec_extra_tb:bist_race
          elmali_fec_extra_tb:bist_first_beat elmali_fec_extra_tb:tap_paths" ;;
  log_want_without_count)
    runs="elmali_fec_tb:workload elmali_fec_tb:stream elmali_fec_tb:failure elmali_fec_tb:overflow
          elmali_fec_tb:core_rows elmali_fec_tb:context elmali_fec_extra_tb:full_core
          elmali_fec_extra_tb:host_parameters" ;;
  *)
    echo "lockstep: FAIL unknown fault $fault"; exit 2 ;;
esac

# Build a bench top with the trace, once
build() {
  local top=$1
  if [ -x "$out/$top/bench" ]; then
    return 0
  fi
  echo "lockstep: building $top"
  mkdir -p "$out/$top"
  cd "$root" && verilator --binary --timing -j "${LOCKSTEP_JOBS:-4}" --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    --top-module "$top" -Itb -Irtl -I. --Mdir "$out/$top" -o bench \
    $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    tb/elmali_fec_monitor.sv "tb/$top.sv" tests/lockstep/port_trace.sv \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    -v "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" -v "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/$top.build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out/$top.build.log"; echo "lockstep: FAIL, $top does not build"; exit 1; }
}

differing=0
for entry in $runs; do
  top=${entry%%:*}
  test=${entry#*:}
  build "$top"
  cd "$root"
  for planted in none "$fault"; do
    "$out/$top/bench" +test="$test" +period_ns=8 +fault="$planted" +trace="$out/$test.$planted.trace" \
      > "$out/$test.$planted.log" 2>&1
  done
  counts=$(grep -h "^trace: fault $fault, .* trace lines" "$out/$test.$fault.log" | sed 's/^trace: fault [^,]*, //')
  clean=$(grep -h "^trace: fault none, .* trace lines" "$out/$test.none.log" | sed 's/^trace: fault none, //')
  if ! grep -q "^BENCH PASS" "$out/$test.none.log"; then
    differing=$((differing + 1))
    echo "lockstep: $test: FAIL, the clean run does not pass, see $out/$test.none.log"
  elif cmp -s "$out/$test.none.trace" "$out/$test.$fault.trace"; then
    echo "lockstep: $test: outputs equal at every clock edge; clean: $clean; with the fault: $counts"
  else
    differing=$((differing + 1))
    echo "lockstep: $test: outputs DIFFER, first at $(cmp "$out/$test.none.trace" "$out/$test.$fault.trace" | head -1)"
  fi
  rm -f "$out/$test.none.trace" "$out/$test.$fault.trace"
done

if [ -n "$expect" ]; then
  if [ "$differing" -gt 0 ]; then
    echo "lockstep: PASS, $fault changes the outputs in $differing runs, as it should"
    exit 0
  fi
  echo "lockstep: FAIL, $fault changed no output"
  exit 1
fi
if [ "$differing" -eq 0 ]; then
  echo "lockstep: PASS, $fault changes no output in any run"
  exit 0
fi
echo "lockstep: FAIL, $fault changes the outputs in $differing runs"
exit 1
