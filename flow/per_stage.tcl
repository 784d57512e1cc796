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
set text [regsub {\*DIVIDER /} $text {*DIVIDER |}]
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /

read_sdc $flow_dir/blackcap_rms_func.sdc
set_propagated_clock [all_clocks]

# Find the worst path into each stage's registers
# Stage N registers are the s<N>_ flip-flops of every engine instance,
# and the flag registers for stage 9; their functional data pins are the
# endpoints.
set rows {}
set details {}
for {set stage 3} {$stage <= 9} {incr stage} {
  set pins [get_pins -quiet -hierarchical "*u_engine/s${stage}_*/D"]
  # Synthesis names the last stage's flag register after the output
  if {$stage == 9} {
    lappend pins {*}[get_pins -quiet -hierarchical "*u_engine/flag*/D"]
  }
  if {[llength $pins] == 0} {
    stage_error "no registers found for engine stage s$stage"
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
  set launch [get_property [lindex $points 0] arrival]
  lappend rows [list $stage [llength $pins] $slack [expr {$arrival - $launch}] $start $end]
  lappend details $stage $pins
}

# Write the table and each stage's worst path
set file [open $reports/engine_stages.txt w]
puts $file "Engine pipeline: worst path into each stage, slow_1p08V_125C, func mode, extracted parasitics"
puts $file ""
puts $file [format "%-6s %10s %10s %14s  %s" stage endpoints "slack (ns)" "data path (ns)" "worst path"]
foreach row $rows {
  lassign $row stage count slack delay start end
  puts $file [format "%-6s %10d %10.3f %14.3f  %s -> %s" s$stage $count $slack $delay $start $end]
  puts [format "Stages: s%d worst slack %.3f ns, %s -> %s" $stage $slack $start $end]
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
