#!/bin/sh
# Unit equivalence with release 1.0 on Verilator

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${UNIT_EQUIV_WORK:-$root/build/unit_equiv}
jobs=${UNIT_EQUIV_JOBS:-2}
release=$root/tests/fixtures/release-1.0
seconds=300

# UNIT_EQUIV_REPLACE swaps RTL files for others, as "rtl/NAME.sv=PATH ..."
replacements=${UNIT_EQUIV_REPLACE:-}

# seeds of the random case beyond the committed one
# At many other seeds the case generator breaks a rule of the model (a pair
# setting changes with an event in the block). These are seeds it accepts.
random_seeds="3 5 10 13 16 17 20"

fail() {
  echo "unit_equiv: $1"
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
for file in tb/bc_tb.sv tests/unit_equiv_gen.py tests/unit_equiv_cases.py design.json signoff/blackcap_rms.toml; do
  [ -f "$root/$file" ] || fail "missing $file"
done
ls "$release"/*.sv >/dev/null 2>&1 || fail "no release 1.0 units in $release"

# list the RTL from design.json
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in design.json"
rtl=""
top_file=""
for file in $files; do
  source_file=$root/$file
  for replacement in $replacements; do
    if [ "${replacement%%=*}" = "$file" ]; then
      source_file=${replacement#*=}
      echo "unit_equiv: $file replaced by $source_file"
    fi
  done
  [ -f "$source_file" ] || fail "missing $source_file"
  rtl="$rtl $source_file"
  [ "$file" = rtl/blackcap_rms.sv ] && top_file=$source_file
done
[ -n "$top_file" ] || fail "design.json does not list rtl/blackcap_rms.sv"

# write the renamed release units and the monitor
rm -rf "$work"
mkdir -p "$work/shadow" "$work/logs"
python3 "$root/tests/unit_equiv_gen.py" --release "$release" --top "$top_file" --output "$work/shadow" \
  || fail "cannot write the monitor"
comparisons=$(grep -c "cycles compared on" "$work/shadow/unit_equiv_tb.sv")
[ "$comparisons" -gt 0 ] || fail "the monitor compares nothing"

# list the runs: the bench's, sign-off's extra runs, lost tags and random traffic at saturated pacing
(cd "$root" && python3 -c '
import json, tomllib
runs = json.load(open("design.json"))["bench"]["plusargs"]
config = tomllib.load(open("signoff/blackcap_rms.toml", "rb"))
runs += [plusargs for bench in config.get("extra_bench", []) for plusargs in bench["plusargs"]]
runs += ["+test=lost_run3 +pace=saturated", "+test=lost_run7 +pace=saturated", "+test=random +pace=saturated"]
# Release 1.0 hangs on lost_layers (tags lost on the middle layer that the
# inner layer sent), so no comparison with it can pass there. The case is
# run by the bench and by make lost-stress; it is left out here.
runs = [plusargs for plusargs in runs if "+test=lost_layers " not in plusargs + " "]
for plusargs in runs:
    print(plusargs)
') >"$work/runs.txt" || fail "cannot read the bench runs"
for seed in $random_seeds; do
  echo "unit_equiv: writing the random case at seed $seed"
  python3 "$root/tests/unit_equiv_cases.py" --seed "$seed" --directory "$work/cases/seed$seed" \
      >"$work/logs/cases_seed$seed.log" 2>&1 \
    || fail "the random case at seed $seed cannot be written (see $work/logs/cases_seed$seed.log)"
  echo "+test=random +pace=saturated +cases=$work/cases/seed$seed" >>"$work/runs.txt"
done

# build the bench with both versions of each unit
# Zeros in every register without a reset start both copies of a unit
# alike, since Verilator is two-state.
echo "unit_equiv: building with Verilator in $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
    --x-initial 0 --x-assign 0 --top-module unit_equiv_tb -Mdir "$work/obj" -j "$jobs" \
    $models $rtl "$work"/shadow/r10_*.sv "$root/tb/bc_tb.sv" "$work/shadow/unit_equiv_tb.sv" \
    >"$work/build.log" 2>&1 \
  || fail "the build failed (see $work/build.log)"

# run each case and judge it
# The error limit lets a bench failure go on to the bench's $finish, so that
# the monitor still prints its figures for the run.
total=$(wc -l <"$work/runs.txt")
[ "$total" -gt 0 ] || fail "no runs are listed"
number=0
failed=0
: >"$work/cycles.txt"
while read -r plusargs; do
  number=$((number + 1))
  log=$work/logs/run$number.log
  echo "unit_equiv: run $number of $total: $plusargs"
  status=0
  start=$(date +%s)
  (cd "$root" && timeout "$seconds" "$work/obj/Vunit_equiv_tb" $plusargs +period_ns=8.7 +verilator+error+limit+100 \
     </dev/null >"$log" 2>&1) \
    || status=$?
  seconds_taken=$(($(date +%s) - start))
  grep -E "^(BENCH FAIL|unit_equiv: MISMATCH)" "$log" | head -n 5 | sed "s/^/  /"
  grep -E "^unit_equiv: bc_\w+ \w+: " "$log" | sed "s/^unit_equiv: /  /"
  grep -E "^unit_equiv: bc_\w+ \w+: " "$log" | sed "s/^unit_equiv: \(bc_[a-z_]*\) \([a-z_]*\): \([0-9]*\) .*/\1 \2 \3/" \
    >>"$work/cycles.txt"
  compared=$(grep -cE "^unit_equiv: bc_\w+ \w+: [1-9][0-9]* cycles compared" "$log")
  if [ $status -eq 124 ]; then
    echo "unit_equiv: run $number timed out after $seconds s (see $log)"
    failed=$((failed + 1))
  elif [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log" \
       && grep -q "^unit_equiv: PASS" "$log" && ! grep -q "^unit_equiv: \(MISMATCH\|FAIL\)" "$log" \
       && [ "$compared" -eq "$comparisons" ]; then
    echo "unit_equiv: run $number passed in $seconds_taken s"
  else
    echo "unit_equiv: run $number failed in $seconds_taken s (see $log)"
    failed=$((failed + 1))
  fi
done <"$work/runs.txt"

# sum the compared cycles over the runs
echo "unit_equiv: cycles compared over $total runs"
awk '{ cycles[$1 " " $2] += $3 } END { for (key in cycles) printf "  %s %d\n", key, cycles[key] }' \
  "$work/cycles.txt" | sort

echo "unit_equiv: $failed of $total runs failed"
if [ $failed -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
