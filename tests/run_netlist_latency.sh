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

# --bad expects 8 cycles and passes only when the check fails on that.
# --bad-error passes only when the check fails on an Icarus error, once in
# the compile and once in the run; --inject-error compile|run adds that
# error to one check.
inject=none
while [ $# -gt 0 ]; do
  case $1 in
    --bad) mode=bad; expected=8; shift ;;
    --bad-error) mode=bad_error; shift ;;
    --inject-error) [ $# -ge 2 ] || fail "--inject-error needs compile or run"; inject=$2; shift 2 ;;
    --expect) [ $# -ge 2 ] || fail "--expect needs a number of cycles"; expected=$2; shift 2 ;;
    --case) [ $# -ge 2 ] || fail "--case needs a case name"; case_name=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
netlist=${1:-$root/build/flow/views/blackcap_rms.v}
work=${NETLIST_LATENCY_WORK:-$root/build/netsim/netlist_latency}
[ "$mode" = bad ] && work=${NETLIST_LATENCY_WORK:-$root/build/netsim/netlist_latency_bad}
[ "$mode" = bad_error ] && work=${NETLIST_LATENCY_WORK:-$root/build/netsim/netlist_latency_bad_error}
netsim_progress="^($label:|tb: |BENCH |FIGURE )"

# run the check twice with an injected error, each in its own folder
if [ "$mode" = bad_error ]; then
  verdict=PASS
  for step in compile run; do
    case $step in
      compile) expected_line="Icarus could not compile" ;;
      run) expected_line="Icarus reported [0-9]* errors in the run" ;;
    esac
    echo "$label: injecting a $step error"
    output=$(NETLIST_LATENCY_WORK="$work/inject_$step" sh "$0" --inject-error "$step" "$netlist" 2>&1)
    echo "$output" | grep -E "^$label: (injecting|Icarus|vvp|the )|^FAIL|^PASS" | sed "s/^/  /"
    if [ "$(echo "$output" | tail -n 1)" != FAIL ]; then
      echo "$label: the check did not fail on the $step error"
      verdict=FAIL
    elif ! echo "$output" | grep -q "^$label: $expected_line"; then
      echo "$label: the check failed on the $step error, but not for it"
      verdict=FAIL
    else
      echo "$label: the check failed on the $step error, as it must"
    fi
  done
  echo "$verdict"
  [ "$verdict" = PASS ]
  exit
fi

. "$root/tests/netsim_build.sh"
netsim_strict=1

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

# write the injected error as a further root module
# The run error is a string case, which this Icarus compiles but cannot run.
injected=""
case $inject in
  none) ;;
  compile)
    printf 'module injected_error;\n  initial undeclared_name = 1;\nendmodule\n' >"$work/injected_error.sv"
    injected="$work/injected_error.sv"
    ;;
  run)
    printf 'module injected_error;\n  string name = "paced";\n  int value = 0;\n  initial begin\n    case (name)\n      "paced": value = 1;\n      default: value = 2;\n    endcase\n  end\nendmodule\n' >"$work/injected_error.sv"
    injected="$work/injected_error.sv"
    ;;
  *) fail "--inject-error needs compile or run" ;;
esac
[ -n "$injected" ] && netsim_extra_tops="-s injected_error"
netsim_compile netlist_latency_tb "$work" "$work/netlist_latency.vvp" \
  "$root/rtl/bc_pkg.sv" "$root/tb/bc_tb.sv" "$root/tests/netlist_latency_tb.sv" "$work/simulated.v" $kit_models $injected

# run the case
log=$work/run.log
echo "$label: simulating"
netsim_run "$work/netlist_latency.vvp" "$log" +test="$case_name" +cases="$root/tests/cases" \
  +expect_latency="$expected"
grep -q "^$label: PASS\|^$label: FAIL" "$log" || fail "the simulation ended without a verdict (see $log)"

netsim_run_errors "$log"
grep -q "^tb: case $case_name, pace paced," "$log" || fail "the bench did not run at the paced pace"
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
