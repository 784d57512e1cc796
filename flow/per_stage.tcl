# Engine pipeline report by stage

source [file join [file dirname [info script]] load.tcl]
set reports $build_dir/reports
file mkdir $reports $build_dir/stages
set ::clock_tree_built 1

# Read the slow corner only
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $build_dir/final.odb

# Extract with the slow corner's spread
# The nominal rules' capacitance is scaled by 1.12, and cuts take the
# technology LEF's resistance, as in sign-off.
set channel [open $platform_dir/lef/sg13g2_tech.lef]
set lef [read $channel]
close $channel
foreach {all name body} [regexp -all -inline -line {^LAYER (\w+)\n((?:.*\n)*?)^END \1} $lef] {
  if {[regexp -line {^\s*TYPE CUT} $body] && [regexp -line {^\s*RESISTANCE ([\d.]+) ;} $body -> ohms]} {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}
set spef $build_dir/stages/slow.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
set text [regsub {\*C_UNIT 1 PF} $text {*C_UNIT 1.12 PF}]
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
# Read with the SPEF's own divider; with '|' the clock nets whose names
# hold an escaped '/' found no parasitics (runs/closure-third.rst)
read_spef $spef

read_sdc $flow_dir/blackcap_rms_func.sdc
set_propagated_clock [all_clocks]

# Name the endpoints of each engine stage
# Stage N ends in the registers loaded at cycle N of the engine path,
# counted from the seed issue register at cycle 0. Stages 1 and 2 are the
# row read and the broadcast: the outer macros' read port and broadcast
# stage A, then the row capture at the macros and broadcast stage B.
# Stages 3 to 9 are the s<N>_ flip-flops of every engine, and synthesis
# names the stage 9 flag register after its output.
set stage_endpoints [dict create \
  1 {u_bcast/*stage_a_*/D u_outer_bank/row_count*/D u_outer_bank/u_macro_*/u_macro/B_ADDR* u_outer_bank/u_macro_*/u_macro/B_MEN u_outer_bank/u_macro_*/u_macro/B_REN} \
  2 {u_bcast/*stage_b_*/D u_bcast/group_seed*/D u_row_path/*capture_*/D} \
  9 {*u_engine/s9_*/D *u_engine/flag*/D}]
for {set stage 3} {$stage <= 8} {incr stage} {
  dict set stage_endpoints $stage [list "*u_engine/s${stage}_*/D"]
}
set period [get_property [get_clocks trig_clk] period]

# Tell when the launching clock reaches the start register
# The data path then includes the register's or the macro's clock to
# output delay, which for the outer macros is most of the period.
proc launch_arrival {path} {
  set start [get_property $path startpoint]
  set arrival ""
  if {[$start instance] ne "NULL"} {
    foreach pin [get_pins -of_objects [$start instance]] {
      if {![get_property $pin is_register_clock]} continue
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time]} continue
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  if {$arrival eq ""} {
    set arrival [get_property [lindex [get_property $path points] 0] arrival]
  }
  return $arrival
}

# Find the worst path into each stage
set rows {}
set details {}
for {set stage 1} {$stage <= 9} {incr stage} {
  set pins {}
  foreach pattern [dict get $stage_endpoints $stage] {
    lappend pins {*}[get_pins -quiet -hierarchical $pattern]
  }
  if {[llength $pins] == 0} {
    stage_error "no endpoints found for engine stage s$stage"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    stage_error "no timed path ends at engine stage s$stage"
  }
  set slack [get_property $path slack]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set delay [expr {$arrival - [launch_arrival $path]}]
  lappend rows [list $stage [llength $pins] $slack $delay $start $end]
  lappend details $stage $pins
}

# Write the table and each stage's worst path
# Both shares are of the trig_clk period: the slack, and the data path
# from the clock pin of the start register to the endpoint.
set file [open $reports/engine_stages.txt w]
puts $file "Engine pipeline: worst path into each stage, slow_1p08V_125C, func mode, extracted parasitics"
puts $file [format "Seed issue register at cycle 0, flag register at cycle 9; trig_clk period %.2f ns" $period]
puts $file "Data path: from the clock pin of the start register or macro to the endpoint; shares in % of the period"
puts $file ""
puts $file [format "%-6s %10s %10s %9s %14s %9s  %s" stage endpoints "slack (ns)" "slack (%)" "data path (ns)" "path (%)" "worst path"]
foreach row $rows {
  lassign $row stage count slack delay start end
  set slack_share [expr {100.0 * $slack / $period}]
  set delay_share [expr {100.0 * $delay / $period}]
  puts $file [format "%-6s %10d %10.3f %9.1f %14.3f %9.1f  %s -> %s" s$stage $count $slack $slack_share $delay $delay_share $start $end]
  puts [format "Stages: s%d worst slack %.3f ns (%.1f%% of the period), data path %.3f ns (%.1f%%), %s -> %s" \
    $stage $slack $slack_share $delay $delay_share $start $end]
}
close $file
foreach {stage pins} $details {
  set channel [open $reports/engine_stages.txt a]
  puts $channel ""
  puts $channel "Stage s$stage"
  close $channel
  report_checks -to $pins -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    >> $reports/engine_stages.txt
}
file delete $spef
puts "Stages: wrote $reports/engine_stages.txt"
