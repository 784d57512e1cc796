# Register clock latency at the slow corner

# Read the settings
# The defaults are the sign-off run's copy of the final database (in which
# no name holds an escaped '/', so that every net finds its parasitics)
# and the slow parasitics that it extracts; without a parasitics file the
# wires are estimated from placement. LATENCY_SPREAD_LIMIT_NS, when set, makes
# a spread at or above it an error.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) $project_dir/build/flow
}
source $project_dir/flow/load.tcl
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set signoff_dir [setting LATENCY_SIGNOFF $project_dir/build/signoff/blackcap_rms]
set db_file [setting LATENCY_DB $signoff_dir/layout/final.odb]
set spef_file [setting LATENCY_SPEF [lindex [glob -nocomplain $signoff_dir/parasitics/slow*.spef] 0]]
set sdc_file [setting LATENCY_SDC $flow_dir/blackcap_rms_func.sdc]
set clock_name [setting LATENCY_CLOCK trig_clk]
set limit [setting LATENCY_SPREAD_LIMIT_NS ""]
set report_file [setting LATENCY_REPORT $build_dir/reports/clock_latency_spread.txt]
foreach {label file} [list database $db_file constraints $sdc_file] {
  if {$file eq "" || ![file exists $file]} {
    stage_error "clock_latency_spread: the $label file '$file' does not exist"
  }
}
file delete $report_file

# Read the slow corner
puts "Latency: reading $db_file at the slow corner"
lassign [dict get $corner_libraries slow] cell_library sram_suffix
read_liberty $platform_dir/lib/$cell_library.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $db_file
if {[file exists $spef_file]} {
  set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  puts "Latency: reading $spef_file (divider '$divider')"
  sta::set_path_divider $divider
  utl::teeStringBegin
  read_spef $spef_file
  set spef_log [utl::teeStringEnd]
  sta::set_path_divider /
  if {[regexp {STA-16(48|50)} $spef_log]} {
    stage_error "clock_latency_spread: the parasitics name nets or pins that $db_file does not have; use the database that the parasitics were extracted from"
  }
} else {
  puts "Latency: no parasitics file; the wires are estimated from placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set spef_file "placement estimate"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Measure each register's clock latency
# The latency of a clock pin is midway between its early and late arrival,
# with the derates of the constraints, as the sign-off timing check takes
# it. Clock gates and macros are left out: they are clocked early by design.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies $clock_name]} {
  stage_error "clock_latency_spread: no register clock pin of $clock_name has a latency"
}
set rows {}
dict for {pin corners} [dict get $latencies $clock_name] {
  lappend rows [list [expr {[lindex [dict values $corners] 0] * 1e9}] [string map {\\ {}} [get_full_name $pin]]]
}
set rows [lsort -real -index 0 $rows]
set count [llength $rows]
set least [lindex $rows 0 0]
set most [lindex $rows end 0]
set sum 0.0
foreach row $rows {
  set sum [expr {$sum + [lindex $row 0]}]
}
set mean [expr {$sum / $count}]
set spread [expr {$most - $least}]

# Report the figures and the pins at both ends
set channel [open $report_file w]
proc say {text} {
  global channel
  puts $channel $text
  puts "Latency: $text"
}
say "database $db_file"
say "parasitics $spef_file"
say [format "%s at slow: %d register clock pins, least %.3f ns, mean %.3f ns, most %.3f ns, spread %.3f ns" \
  $clock_name $count $least $mean $most $spread]
foreach row [lrange $rows 0 4] {
  say [format "earliest %.3f ns %s" {*}$row]
}
foreach row [lreverse [lrange $rows end-4 end]] {
  say [format "latest %.3f ns %s" {*}$row]
}
close $channel
if {$limit ne "" && $spread >= $limit} {
  stage_error [format "clock_latency_spread: the spread %.3f ns is not below %.3f ns" $spread $limit]
}
