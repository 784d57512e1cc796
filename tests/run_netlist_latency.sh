#!/bin/sh
# Engine latency and decision records on the netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
label=netlist_latency
mode=check
expected=9
case_name=dr_cases

fail() {
  echo "$label: $1"
  echo "FAIL"
  exit 1
}

# --bad expects 8 cycles and passes only when the check fails on that
while [ $# -gt 0 ]; do
  case $1 in
    --bad) mode=bad; expected=8; shift ;;
    --expect) [ $# -ge 2 ] || fail "--expect needs a number of cycles"; expected=$2; shift 2 ;;
    --case) [ $# -ge 2 ] || fail "--case needs a case name"; case_name=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
netlist=${1:-$root/build/flow/views/blackcap_rms.v}
work=${NETLIST_LATENCY_WORK:-$root/build/netsim/netlist_latency}
[ "$mode" = bad ] && work=${NETLIST_LATENCY_WORK:-$root/build/netsim/netlist_latency_bad}
netsim_progress="^($label:|tb: |BENCH |FIGURE )"

. "$root/tests/netsim_build.sh"

# check the inputs
case $expected in
  ''|*[!0-9]*) fail "--expect needs a number of cycles" ;;
esac
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$root/tests/cases/$case_name.cmd" ] || fail "missing case $root/tests/cases/$case_name.cmd"
command -v python3 >/dev/null || fail "python3 is not installed"
netsim_kit_models "$netlist"
rm -rf "$work"
mkdir -p "$work"
echo "$label: netlist $netlist"
echo "$label: case $case_name, expected latency $expected cycles"

# find the registers and compile
python3 "$root/tests/netlist_probes.py" latency "$netlist" "$work/netlist_latency_probes.svh" \
  || fail "cannot find the seed issue and flag registers in $netlist"
netsim_delay_outputs "$netlist" "$work/simulated.v"
netsim_compile netlist_latency_tb "$work" "$work/netlist_latency.vvp" \
  "$root/rtl/bc_pkg.sv" "$root/tb/bc_tb.sv" "$root/tests/netlist_latency_tb.sv" "$work/simulated.v" $kit_models

# run the case
log=$work/run.log
echo "$label: simulating"
netsim_run "$work/netlist_latency.vvp" "$log" +test="$case_name" +cases="$root/tests/cases" \
  +expect_latency="$expected"
grep -q "^$label: PASS\|^$label: FAIL" "$log" || fail "the simulation ended without a verdict (see $log)"

# Icarus cannot compare strings in the case statement of the bench's
# read_settings, so the pace keeps its default, paced; any other error fails.
errors=$(grep -c "^VVP ERROR\|^%load" "$log")
known=$(grep -c "^%load/v error: Net arg not a signal? .*string\|^VVP ERROR: %cmp/u operand width mismatch: lval=0'b" "$log")
if [ "$errors" -gt 0 ]; then
  echo "$label: Icarus reports $known errors on the string case in the bench's read_settings; the pace stays paced"
  [ "$errors" -eq "$known" ] || fail "Icarus reported other errors in the run (see $log)"
  grep -q "^tb: case $case_name, pace paced," "$log" || fail "the bench did not run at the paced pace"
fi
grep -q "^BENCH PASS" "$log" && records=PASS || records=FAIL
grep -q "^$label: PASS" "$log" && latency=PASS || latency=FAIL
echo "$label: records against tests/cases/$case_name.exp: $records; latency: $latency"

if [ "$mode" = check ]; then
  if [ "$records" = PASS ] && [ "$latency" = PASS ]; then
    echo "PASS"
    exit 0
  fi
  echo "FAIL"
  exit 1
fi

# the bad run must fail on the latency alone
[ "$records" = PASS ] || fail "the records failed, so the run shows nothing about the latency"
if [ "$latency" = PASS ]; then
  echo "$label: the check passed with an expected latency of $expected cycles"
  echo "FAIL"
  exit 1
fi
grep -q "expected $expected: FAIL" "$log" || fail "the check failed, but not on the latency"
echo "$label: the check failed with an expected latency of $expected cycles, as it must"
echo "PASS"
