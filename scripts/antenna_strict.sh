#!/bin/sh
# Antenna check on the GDS with the metal and gates inside the macros
#
# The kit's antenna deck counts a diffusion on a net (a driver or a diode)
# for every metal once any metal joins it, so it passes a gate that sees
# a long wire before a higher metal joins its driver. This check runs a
# copy of the kit's deck, written at run time into the build folder, in
# which a diffusion counts only from the metal that joins it: the metal
# of a layer adds to a gate's cumulative ratio unless a diffusion of over
# 0.16 um2 is on the gate's net through that layer and the ones below.
# The ratio limit stays the deck's (Ant.b, 200). The check sees the SRAMs'
# own wire and gates, which check_antennas does not.
#
# antenna_strict.sh [GDS]
# Fails on any marker, on a deck that the edits did not change as
# expected, on a KLayout error and on a report that cannot be read.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
label=antenna-strict
gds=${1:-$root/build/flow/final.gds}
work=${ANTENNA_STRICT_WORK:-$root/build/antenna_strict}
threads=${ANTENNA_STRICT_THREADS:-8}
top=blackcap_rms
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

fail() {
  echo "$label: $1"
  echo "$label: FAIL"
  exit 1
}

[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck at $deck_dir/antenna.drc"
command -v klayout >/dev/null 2>&1 || fail "klayout is not on PATH"
rm -rf "$work"
mkdir -p "$work"

# Write the strict deck: no net-wide diode flag, and each layer's metal
# counted only while no diffusion is joined through it
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$work/strict.drc" || fail "cannot write the strict deck"

# Each edit must have taken, once where the deck has the text once
count() {
  grep -c -F "$1" "$work/strict.drc"
}
[ "$(count "put('has_diode', 0)")" = 1 ] || fail "the deck's diode flag was not replaced"
[ "$(count '{ "d" => diode, var =>')" = 1 ] || fail "the layer evaluation does not join the diffusion"
[ "$(count 'area(d) > 0.16 ? 0 : area(#{var})')" = 1 ] || fail "the layer ratio is not cut where a diffusion joins"
[ "$(count "script_dir = '$deck_dir'")" = 1 ] || fail "the deck's folder was not set"
[ "$(count '0.16 ? 1 : 0')" = 0 ] || fail "the deck still has a net-wide diode flag"

echo "$label: running the strict antenna deck on $gds ($threads threads)"
start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell=$top \
    -rd report="$work/antenna.lyrdb" -rd threads="$threads" -rd log="$work/klayout.log" \
    > "$work/run.log" 2>&1
status=$?
echo "$label: KLayout returned $status after $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || { tail -n 20 "$work/run.log"; fail "KLayout failed (see $work/run.log)"; }
grep -q "Executing rule Ant.i" "$work/run.log" || fail "the deck did not reach its last rule, Ant.i (see $work/run.log)"
[ -f "$work/antenna.lyrdb" ] || fail "KLayout wrote no report"

"$python" "$root/scripts/antenna_strict_report.py" "$work/antenna.lyrdb" "$work/markers.txt" || fail "markers found or the report is unreadable (see $work/markers.txt)"
echo "$label: PASS"
