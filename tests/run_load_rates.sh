#!/bin/sh
# Register bank load rates on the bench

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
label=load_rates
mode=check

# --bad builds the monitor with one signal name changed to a name that the
# RTL does not hold. It passes only when that build fails.
if [ "${1:-}" = "--bad" ]; then
  mode=bad
  shift
fi

# LOAD_RATES_RTL names another checkout whose RTL is measured
source_root=${LOAD_RATES_RTL:-$root}
work=${LOAD_RATES_WORK:-$root/build/load_rates}
[ "$mode" = bad ] && work=${LOAD_RATES_WORK:-$root/build/load_rates_bad}
jobs=${LOAD_RATES_JOBS:-2}
runs="workload:paced saturated:saturated"

fail() {
  echo "$label: $1"
  echo "FAIL"
  exit 1
}

# find the tools and the kit models
command -v verilator >/dev/null || fail "verilator is not installed"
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

# list the RTL from design.json
files=$(cd "$source_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in $source_root/design.json"
rtl=""
for file in $files; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  rtl="$rtl $source_root/$file"
done
bench=$source_root/tb/bc_tb.sv
[ -f "$bench" ] || fail "missing $bench"

rm -rf "$work"
mkdir -p "$work"

# write the monitor, or its broken copy
monitor=$root/tests/load_rate_monitor.sv
[ -f "$monitor" ] || fail "missing $monitor"
[ -f "$root/tests/load_rate_bank.sv" ] || fail "missing $root/tests/load_rate_bank.sv"
if [ "$mode" = bad ]; then
  sed 's/`TB_SEED\.valid_e)/`TB_SEED.valid_f)/' "$monitor" > "$work/load_rate_monitor.sv"
  cmp -s "$monitor" "$work/load_rate_monitor.sv" && fail "the broken copy of the monitor equals the monitor"
  monitor=$work/load_rate_monitor.sv
fi
banks=$(grep -c '^  load_rate_bank #' "$monitor")

# build the bench with the monitor bound into it
echo "$label: building the bench and $banks bank monitors with Verilator in $work"
status=0
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module bc_tb -Mdir "$work/obj" -j "$jobs" \
    $models $rtl "$bench" "$root/tests/load_rate_bank.sv" "$monitor" >"$work/build.log" 2>&1 \
  || status=$?
if [ "$mode" = bad ]; then
  if [ $status -ne 0 ] && grep -q "valid_f" "$work/build.log"; then
    grep -m 1 "valid_f" "$work/build.log" | sed "s/^/$label: /"
    echo "$label: the build with a missing signal failed, as it must"
    echo "PASS"
    exit 0
  fi
  fail "the build with a missing signal did not fail on it (see $work/build.log)"
fi
[ $status -eq 0 ] || fail "the build failed (see $work/build.log)"

# run the power workload and the saturated case
for run in $runs; do
  test_name=${run%%:*}
  pace=${run#*:}
  log=$work/$test_name.log
  echo "$label: running $test_name at $pace pacing"
  status=0
  (cd "$source_root" && "$work/obj/Vbc_tb" +verilator+seed+1 +test=$test_name +pace=$pace +period_ns=8.7) \
    >"$log" 2>&1 || status=$?
  last=$(grep -v "^- " "$log" | grep -v "^load_rate:" | tail -n 1)
  [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
    || fail "$test_name did not pass (see $log)"
  count=$(grep -c "^load_rate:" "$log")
  [ "$count" -eq "$banks" ] || fail "$test_name printed $count of $banks bank rates (see $log)"
  grep "^load_rate:" "$log" > "$work/$test_name.rates"
done

# tabulate the mean load and change rates of both runs
table=$work/load_rates.txt
awk '
  FNR == 1 { run++ }
  {
    key = $2 " " $3
    if (run == 1) { order[++count] = key; flops[key] = $5; groups[key] = $7 }
    load[run, key] = $11; change[run, key] = $15; most[run, key] = $13
  }
  END {
    printf "%-14s %-20s %6s %6s %10s %10s %10s %10s %10s\n", "unit", "bank", "flops", "groups",
           "load_work", "most_work", "chg_work", "load_sat", "chg_sat"
    for (i = 1; i <= count; i++) {
      key = order[i]
      split(key, part, " ")
      printf "%-14s %-20s %6d %6d %10.5f %10.5f %10.5f %10.5f %10.5f\n", part[1], part[2], flops[key],
             groups[key], load[1, key], most[1, key], change[1, key], load[2, key], change[2, key]
    }
  }' "$work/workload.rates" "$work/saturated.rates" > "$table"
sed "s/^/$label: /" "$table"
echo "$label: table in $table"
echo "PASS"
