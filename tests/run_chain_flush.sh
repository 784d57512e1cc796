#!/bin/sh
# Scan chain flush on the netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
label=chain_flush
mode=check

# --bad runs the failure demonstrations: a chain list with chain 3 one
# flip-flop short, and a netlist copy with scan inputs swapped between
# chains 1 and 2. It passes only when the flush fails on both.
if [ "${1:-}" = "--bad" ]; then
  mode=bad
  shift
fi
netlist=${1:-$root/build/flow/views/blackcap_rms.v}
chains=${2:-$root/build/flow/reports/scan_chains.txt}
work=${CHAIN_FLUSH_WORK:-$root/build/netsim/chain_flush}
[ "$mode" = bad ] && work=${CHAIN_FLUSH_WORK:-$root/build/netsim/chain_flush_bad}
netsim_progress="^$label:"

# CHAIN_FLUSH_SEED repeats a run
seed=${CHAIN_FLUSH_SEED:-$(( $(od -An -N2 -tu2 /dev/urandom) + 1 ))}

fail() {
  echo "$label: $1"
  echo "FAIL"
  exit 1
}

. "$root/tests/netsim_build.sh"

# check the inputs
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$chains" ] || fail "missing chain list $chains"
command -v python3 >/dev/null || fail "python3 is not installed"
netsim_kit_models "$netlist"
rm -rf "$work"
mkdir -p "$work"
echo "$label: netlist $netlist"
echo "$label: chain list $chains"

# Compile the flush bench for one netlist; sets compiled and names
build_flush() {
  folder=$work/$(basename "$1" .v)
  mkdir -p "$folder"
  python3 "$root/tests/netlist_probes.py" flops "$1" "$folder/chain_flush_probes.svh" "$folder/flops.txt" \
    || fail "cannot probe the scan flip-flops of $1"
  names=$folder/flops.txt
  netsim_delay_outputs "$1" "$folder/simulated.v"
  compiled=$folder/chain_flush.vvp
  netsim_compile chain_flush_tb "$folder" "$compiled" "$root/tests/chain_flush_tb.sv" "$folder/simulated.v" $kit_models
}

# Run the flush on one chain list; its verdict in flush_result
run_flush() {
  words=$work/$2.hex
  log=$work/$2.log
  flush_result=FAIL
  python3 "$root/tests/netlist_probes.py" chains "$names" "$1" "$words"
  status=$?
  if [ $status -ne 0 ] && [ $status -ne 3 ]; then
    echo "$label: the chain list cannot be read against the netlist"
    return 0
  fi
  echo "$label: simulating, seed $seed"
  netsim_run "$compiled" "$log" +chains="$words" +seed="$seed"
  if grep -q "^$label: PASS" "$log"; then
    flush_result=PASS
  elif ! grep -q "^$label: FAIL" "$log"; then
    tail -5 "$log"
    fail "the simulation ended without a verdict (see $log)"
  fi

  # a scan flip-flop outside every listed chain fails the check too
  if [ $status -eq 3 ] && [ "$flush_result" = PASS ]; then
    echo "$label: the chains pass, but the list leaves out scan flip-flops"
    flush_result=FAIL
  fi
}

# Expect the flush to fail on one chain
expect_failure() {
  if [ "$flush_result" = PASS ]; then
    echo "$label: the flush passed on $1"
    echo "FAIL"
    exit 1
  fi
  [ -f "$log" ] && grep -q "^$label: chain $2 .*: FAIL" "$log" \
    || fail "the flush failed on $1, but not on chain $2"
  echo "$label: the flush failed on $1, as it must"
}

build_flush "$netlist"
if [ "$mode" = check ]; then
  run_flush "$chains" flush
  echo "$flush_result"
  [ "$flush_result" = PASS ]
  exit $?
fi

# run the flush with chain 3 one short in the list
echo "$label: failure demonstration 1, chain list with chain 3 one flip-flop short"
python3 "$root/tests/netlist_probes.py" short-chain "$chains" 3 "$work/short_chain.txt" \
  || fail "cannot write the short chain list"
run_flush "$work/short_chain.txt" short_chain
expect_failure "the short chain list" 3

# run the flush on a netlist with two links swapped
echo "$label: failure demonstration 2, netlist with scan inputs swapped between chains 1 and 2"
python3 "$root/tests/netlist_probes.py" swap-links "$netlist" "$chains" 1 2 "$work/swapped_links.v" \
  || fail "cannot write the netlist with swapped links"
build_flush "$work/swapped_links.v"
run_flush "$chains" swapped_links
expect_failure "the netlist with swapped links" 1
echo "PASS"
