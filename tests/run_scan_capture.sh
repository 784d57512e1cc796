#!/bin/sh
# Scan capture reset test on Verilator

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_CAPTURE_WORK:-$root/build/scan_capture}
jobs=${SCAN_CAPTURE_JOBS:-2}

# SCAN_CAPTURE_REPLACE swaps RTL files for others, as "rtl/NAME.sv=PATH ..."
replacements=${SCAN_CAPTURE_REPLACE:-}

fail() {
  echo "scan_capture: $1"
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
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in design.json"
rtl=""
for file in $files; do
  source_file=$root/$file
  for replacement in $replacements; do
    if [ "${replacement%%=*}" = "$file" ]; then
      source_file=${replacement#*=}
      echo "scan_capture: $file replaced by $source_file"
    fi
  done
  [ -f "$source_file" ] || fail "missing $source_file"
  rtl="$rtl $source_file"
done

# build
rm -rf "$work"
mkdir -p "$work"
echo "scan_capture: building with Verilator in $work"
verilator --binary --timing -Wno-fatal --top-module scan_capture_tb -Mdir "$work/obj" -j "$jobs" \
    $rtl "$root/tests/scan_capture_tb.sv" $models >"$work/build.log" 2>&1 \
  || fail "the build failed (see $work/build.log)"

# run and judge
echo "scan_capture: running"
"$work/obj/Vscan_capture_tb" >"$work/run.log" 2>&1
grep "^scan_capture:" "$work/run.log"
if grep -q "^scan_capture: PASS" "$work/run.log" && ! grep -q "^scan_capture: FAIL" "$work/run.log"; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
