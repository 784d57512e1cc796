#!/usr/bin/env bash
# Cell counts of the block at 6, 7 and 8 engines
# Each count synthesizes a copy of the RTL with NUM_ENGINES changed, with Yosys and ABC
# mapped for delay at 8.70 ns on the slow library, before scan insertion.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/engine_counts
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# synthesize one engine count
count() {
  local engines=$1
  local dir=$out/$engines
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i "s/parameter int NUM_ENGINES = [0-9]*;/parameter int NUM_ENGINES = $engines;/" "$dir/rtl/bc_pkg.sv"
  grep -q "NUM_ENGINES = $engines;" "$dir/rtl/bc_pkg.sv"
  {
    echo "read_liberty -lib $lib"
    for macro in RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
      echo "read_liberty -lib $sram/${macro}_slow_1p08V_125C.lib"
    done
    echo "read_slang $(for f in $files; do echo -n "$dir/$f "; done)"
    echo "hierarchy -check -top blackcap_rms"
    echo "synth -flatten -top blackcap_rms"
    echo "dfflibmap -liberty $lib"
    echo "abc -D 8700 -liberty $lib"
    echo "opt_clean"
    echo "tee -o $dir/stat.txt stat -liberty $lib"
  } > "$dir/synth.ys"
  yosys -q -l "$dir/yosys.log" -s "$dir/synth.ys" >/dev/null
  local cells area
  cells=$(awk '/cells$/ {print $1; exit}' "$dir/stat.txt")
  area=$(awk '/Chip area/ {print $NF; exit}' "$dir/stat.txt")
  echo "engines $engines: $cells cells, $area um2 of standard cells (macros not counted)"
}

echo "engine_counts: synthesizing at 6, 7 and 8 engines"
for engines in 6 7 8; do
  count "$engines" &
done
wait
