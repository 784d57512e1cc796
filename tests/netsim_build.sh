# Netlist simulation steps on Icarus

# The run_*.sh scripts source this file after setting root, label (the
# prefix of their progress lines) and netsim_progress and defining fail().
netsim_run_timeout=${NETSIM_RUN_TIMEOUT:-1800}

# Lines of a vvp log that report an error
netsim_error_lines='^(VVP ERROR|ERROR|Error|FATAL|Fatal|%[a-z/]+ error|internal error|vvp: )'

# Further root modules, set by a failure demonstration
netsim_extra_tops=${netsim_extra_tops:-}

# The kit's flip-flop models switch their outputs with no delay. Behind a
# clock tree of zero-delay buffers a flip-flop on a short branch would then
# change before one on a longer branch has sampled it, so every flip-flop
# output is delayed by this much (ns) in the simulated copy of the netlist.
netsim_output_delay=0.1

# List the kit's cell and SRAM models for a netlist
netsim_kit_models() {
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  kit_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  kit_models="$kit_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  kit_models="$kit_models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for master in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$1" | sort -u); do
    kit_models="$kit_models $kit/sg13g2_sram/verilog/$master.v"
  done
  for model in $kit_models; do
    [ -f "$model" ] || fail "missing kit model $model"
  done
}

# Write the simulated copy of a netlist: $1 netlist, $2 copy
netsim_delay_outputs() {
  python3 "$root/tests/netlist_probes.py" delay-outputs "$1" "$netsim_output_delay" "$2" \
    || fail "cannot write the simulated copy of $1"
}

# Compile a bench: $1 top module, $2 include folder, $3 output, then the sources
# The SRAM models are compiled in their functional view (FUNCTIONAL).
netsim_compile() {
  top=$1
  include_dir=$2
  output=$3
  shift 3
  command -v iverilog >/dev/null || fail "iverilog is not installed"
  echo "$label: compiling $top with Icarus"
  started=$(date +%s)
  iverilog -g2012 -DFUNCTIONAL -s "$top" $netsim_extra_tops -I "$include_dir" -o "$output" "$@" >"$output.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$output.log" | head -5; fail "Icarus could not compile $top (see $output.log)"; }

  # fail on any error that Icarus let pass, and with netsim_strict set on
  # any unsupported construct other than the cell models' ifnone paths
  # The chain flush forces flip-flop states, which Icarus reports as only
  # partly supported, so it leaves netsim_strict unset.
  compile_errors=$(grep -c -i 'error' "$output.log")
  if [ "${netsim_strict:-0}" = 1 ]; then
    compile_errors=$(grep -i 'error\|sorry' "$output.log" | grep -v -c 'sorry: ifnone')
  fi
  if [ "$compile_errors" -gt 0 ]; then
    grep -i 'error\|sorry' "$output.log" | grep -v 'sorry: ifnone' | head -5
    fail "Icarus reported $compile_errors errors or unsupported constructs compiling $top (see $output.log)"
  fi
  echo "$label: compiled in $(( $(date +%s) - started )) s ($(grep -c 'sorry: ifnone' "$output.log") timing paths of the cell models ignored)"
}

# Run a compiled bench under the time limit: $1 compiled bench, $2 log, then plusargs
# Lines that match netsim_progress are shown as they come.
netsim_run() {
  compiled=$1
  log=$2
  shift 2
  command -v vvp >/dev/null || fail "vvp is not installed"
  started=$(date +%s)
  rm -f "$log.status"
  { timeout "$netsim_run_timeout" stdbuf -oL vvp -n "$compiled" "$@" 2>&1; echo $? >"$log.status"; } \
    | tee "$log" | grep --line-buffered -E "$netsim_progress"
  status=$(cat "$log.status" 2>/dev/null || echo 1)
  if [ "$status" -eq 124 ]; then
    fail "the simulation ran past $netsim_run_timeout s (see $log)"
  fi
  echo "$label: simulated in $(( $(date +%s) - started )) s"
}

# Fail on an error that vvp reports in a run: $1 log
# vvp goes on after an instruction fails, so the exit status alone misses it.
netsim_run_errors() {
  status=$(cat "$1.status" 2>/dev/null || echo 1)
  run_errors=$(grep -c -E "$netsim_error_lines" "$1")
  if [ "$run_errors" -gt 0 ]; then
    grep -E "$netsim_error_lines" "$1" | head -5
    fail "Icarus reported $run_errors errors in the run (see $1)"
  fi
  [ "$status" -eq 0 ] || fail "vvp ended with status $status (see $1)"
}
