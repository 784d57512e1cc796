#!/bin/sh
# Four-state reset check on Icarus

set -u

# take the RTL from another tree when XCHECK_SOURCE_ROOT names one
root=$(cd "$(dirname "$0")/.." && pwd)
source_root=${XCHECK_SOURCE_ROOT:-$root}
work=${XCHECK_WORK:-$root/build/xcheck}

fail() {
  echo "xcheck: $1"
  echo "FAIL"
  exit 1
}

# find the kit models
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=$(ls "$kit"/sg13g2_sram/verilog/*.v 2>/dev/null) || fail "no SRAM models in $kit/sg13g2_sram/verilog"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for model in $cell_models; do
  [ -f "$model" ] || fail "missing $model"
done
command -v iverilog >/dev/null || fail "iverilog is not installed"

# list the RTL from design.json
files=$(cd "$source_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in $source_root/design.json"
rtl=""
for file in $files; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  rtl="$rtl $source_root/$file"
done
bench=$root/tb/bc_xcheck_tb.sv
mkdir -p "$work"
echo "xcheck: sources from $source_root, work in $work"

# compile the RTL as written
echo "xcheck: compiling the RTL with Icarus"
if iverilog -g2012 -DFUNCTIONAL -s bc_xcheck_tb -o "$work/xcheck.vvp" \
    $rtl "$bench" $sram_models $cell_models >"$work/compile.log" 2>&1; then
  echo "xcheck: compiled the RTL directly"
else
  # Icarus rejects some SystemVerilog (variable indices into packed arrays of
  # structs), so the RTL is elaborated by Yosys into plain Verilog first. The
  # muxes that proc writes pass an unknown select on, so this route is the
  # stricter of the two.
  echo "xcheck: Icarus rejects the RTL ($(grep -m1 -i error "$work/compile.log"))"
  echo "xcheck: elaborating with Yosys, without optimization"
  command -v yosys >/dev/null || fail "yosys is not installed"
  libs=$(ls "$kit"/sg13g2_sram/lib/*_typ_1p20V_25C.lib)
  script="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for lib in $libs; do
    script="$script; read_liberty -lib $lib"
  done
  script="$script; read_slang --top blackcap_rms $rtl; hierarchy -top blackcap_rms; proc; bwmuxmap; demuxmap; write_verilog -noattr $work/blackcap_rms_elaborated.v"
  TMPDIR=/tmp yosys -q -l "$work/elaborate.log" -p "$script" >/dev/null 2>&1 \
    || fail "yosys could not elaborate the RTL (see $work/elaborate.log)"
  iverilog -g2012 -DFUNCTIONAL -s bc_xcheck_tb -o "$work/xcheck.vvp" \
    "$work/blackcap_rms_elaborated.v" "$bench" $sram_models $cell_models >"$work/compile.log" 2>&1 \
    || fail "Icarus could not compile the elaborated RTL (see $work/compile.log)"
  echo "xcheck: compiled the elaborated RTL"
fi

# run and judge
echo "xcheck: running"
vvp -n "$work/xcheck.vvp" >"$work/run.log" 2>&1
grep "^xcheck:" "$work/run.log"
if grep -q "^xcheck: PASS" "$work/run.log" && ! grep -q "^xcheck: FAIL" "$work/run.log"; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
