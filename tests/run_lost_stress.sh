#!/bin/sh
# Random lost-tag streams on Verilator
# Each stream sends about 240 events with tags lost on random layers. The
# block must give the model's records for every stream, at saturated and at
# random pacing, without a hang (the bench stops after 5,000 cycles without
# progress).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${LOST_STRESS_WORK:-$root/build/lost_stress}
jobs=${LOST_STRESS_JOBS:-2}
seeds=${LOST_STRESS_SEEDS:-"1 2 3 4 5 6 7 8 9 10 11 12"}
seconds=300

# LOST_STRESS_SOURCE builds the RTL of another tree (for example an older
# commit checked out elsewhere); the bench and the cases stay this tree's.
source_root=${LOST_STRESS_SOURCE:-$root}

fail() {
  echo "lost_stress: $1"
  echo "FAIL"
  exit 1
}

# find the tools and the kit models
command -v verilator >/dev/null || fail "verilator is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
command -v timeout >/dev/null || fail "timeout is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for master in RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models="$models $kit/sg13g2_sram/verilog/$master.v"
done
for model in $models; do
  [ -f "$model" ] || fail "missing $model"
done
[ -f "$root/tb/bc_tb.sv" ] || fail "missing tb/bc_tb.sv"
[ -f "$source_root/design.json" ] || fail "missing $source_root/design.json"

# list the RTL from design.json
files=$(cd "$source_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in $source_root/design.json"
rtl=""
for file in $files; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  rtl="$rtl $source_root/$file"
done

# write the streams, half with a lost fraction of 0.3 and half with 0.5
rm -rf "$work"
mkdir -p "$work/logs"
count=0
for seed in $seeds; do
  count=$((count + 1))
  lost=0.3
  [ $((count % 2)) -eq 0 ] && lost=0.5
  python3 "$root/tests/lost_stress_cases.py" --seed "$seed" --lost "$lost" --directory "$work/cases/seed$seed" \
      >"$work/logs/cases_seed$seed.log" 2>&1 \
    || fail "the stream at seed $seed cannot be written (see $work/logs/cases_seed$seed.log)"
done
[ $count -gt 0 ] || fail "no seeds are given"

# build the bench
echo "lost_stress: building with Verilator in $work (RTL of $source_root)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module bc_tb -Mdir "$work/obj" -j "$jobs" \
    $models $rtl "$root/tb/bc_tb.sv" >"$work/build.log" 2>&1 \
  || fail "the build failed (see $work/build.log)"

# run each stream at saturated and at random pacing
failed=0
total=0
for seed in $seeds; do
  for pace in saturated random; do
    total=$((total + 1))
    log=$work/logs/seed${seed}_$pace.log
    status=0
    timeout "$seconds" "$work/obj/Vbc_tb" +verilator+seed+1 +test=lost_stress +pace=$pace +seed=$seed \
        +cases="$work/cases/seed$seed" +period_ns=8.7 </dev/null >"$log" 2>&1 \
      || status=$?
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "lost_stress: seed $seed, $pace pacing: passed ($(grep -c "^" "$work/cases/seed$seed/lost_stress.exp") expected words)"
    else
      echo "lost_stress: seed $seed, $pace pacing: failed (see $log)"
      grep -m 1 "BENCH FAIL" "$log" | cut -c1-200 | sed "s/^/  /"
      [ $status -eq 124 ] && echo "  timed out after $seconds s"
      failed=$((failed + 1))
    fi
  done
done

echo "lost_stress: $failed of $total runs failed"
if [ $failed -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
