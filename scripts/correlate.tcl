# Wire model correlation

# One session measures one side and writes tab-separated tables to
# CORRELATE_OUT. CORRELATE_SIDE is signoff (the final layout with the
# extracted SPEF, func mode, as sign-off times it) or estimate (the
# global-route database with estimate_parasitics -global_routing and the
# flow's constraints). CORRELATE_MODEL is platform (the platform's setRC.tcl
# alone) or flow (flow/wire_model.tcl on top of it). The sign-off session
# runs first, since it picks the endpoints and nets that the estimate
# sessions measure. CORRELATE_FLOW_BUILD and CORRELATE_SIGNOFF point at the
# flow and sign-off folders of the run (build/flow and
# build/signoff/blackcap_rms by default). scripts/correlate_table.tcl turns
# the tables into the run record.

source [file join [file dirname [info script]] .. flow load.tcl]
set side $::env(CORRELATE_SIDE)
set model [expr {[info exists ::env(CORRELATE_MODEL)] ? $::env(CORRELATE_MODEL) : "platform"}]
set out $::env(CORRELATE_OUT)
set flow_build [expr {[info exists ::env(CORRELATE_FLOW_BUILD)] ? $::env(CORRELATE_FLOW_BUILD) : "$project_dir/build/flow"}]
set signoff_dir [expr {[info exists ::env(CORRELATE_SIGNOFF)] ? $::env(CORRELATE_SIGNOFF) : "$project_dir/build/signoff/blackcap_rms"}]
set spef_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set endpoint_count 20
set macro_net_count 20
file mkdir $out
set tag [expr {$side eq "signoff" ? "signoff" : "estimate_$model"}]
puts "Correlate: $tag session, tables in $out"

# Write one table row
proc emit {channel args} {
  puts $channel [join $args \t]
}

# Read a SPEF whose names hold slashes
# The flat names hold slashes, so the SPEF is read with the | divider.
proc read_flat_spef {corner file} {
  global out
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DIVIDER (\S)} $head -> divider]} {
    stage_error "$file has no DIVIDER line"
  }
  if {$divider eq "/"} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set copy $out/$corner.read.spef
    set channel [open $copy w]
    puts -nonewline $channel [regsub {\*DIVIDER /} $text {*DIVIDER |}]
    close $channel
    set file $copy
  }
  sta::set_path_divider |
  read_spef -corner $corner $file
  sta::set_path_divider /
  if {[info exists copy]} {
    file delete $copy
  }
}

# Open the side's database with its parasitics and constraints
read_libraries
set ::clock_tree_built 1
if {$side eq "signoff"} {
  read_db $signoff_dir/layout/final.odb
  dict for {corner name} $spef_names {
    read_flat_spef $corner $signoff_dir/parasitics/$name.spef
    puts "Correlate: read $name.spef at $corner"
  }
  read_sdc $flow_dir/blackcap_rms_func.sdc
  set_propagated_clock [all_clocks]

  # Read the parasitics again after the constraints
  # The constraints time the clock before they set the port loads, and the
  # timer keeps the reduced nets of that first pass, so sign-off reads the
  # SPEF on both sides of the SDC. This session does the same.
  dict for {corner name} $spef_names {
    read_flat_spef $corner $signoff_dir/parasitics/$name.spef
  }
} else {
  read_db $flow_build/7_1_global_route.odb
  set ::env(WIRE_MODEL) $model
  read_constraints

  # Set the wire model that this session measures
  # The platform's values apply to every corner; set_wire_model sets each
  # defined corner's own values over them.
  source $platform_dir/setRC.tcl
  if {$model eq "flow"} {
    set_wire_model
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scenes [dict create slow [sta::find_scene slow] fast [sta::find_scene fast]]

# Name the routing and cut layers by tech index
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set layer_index [dict create]
set index 0
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layer_index [$layer getName] $index
  incr index
}
set cut_above [dict create Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2]

# Measure a net's wire on each layer in um and its vias by cut layer
# The sign-off side reads the routed wire, the estimate side the global
# route that estimate_parasitics uses.
proc layer_lengths {net} {
  global side dbu routing_layers cut_layers layer_index cut_above
  foreach name [concat $routing_layers $cut_layers] {
    set amount($name) 0
  }
  if {$side eq "signoff"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set bottom [[[$shape getTechVia] getBottomLayer] getName]
            if {[dict exists $cut_above $bottom]} {
              incr amount([dict get $cut_above $bottom])
            }
            continue
          }
          set name [[$shape getTechLayer] getName]
          if {![info exists amount($name)]} continue
          set dx [$shape getDX]
          set dy [$shape getDY]
          incr amount($name) [expr {max($dx, $dy) - min($dx, $dy)}]
        }
      }
    }
  } else {
    set lengths [grt::route_layer_lengths $net]
    foreach name [concat $routing_layers $cut_layers] {
      set amount($name) [lindex $lengths [dict get $layer_index $name]]
    }
  }
  set row {}
  foreach name $routing_layers {
    lappend row [format %.2f [expr {double($amount($name)) / $dbu}]]
  }
  foreach name $cut_layers {
    lappend row $amount($name)
  }
  return $row
}

# Measure a net's capacitance in fF at one corner
proc net_caps {net scene} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    return {nan nan nan}
  }
  lmap kind {pin_capacitance wire_capacitance capacitance} {
    format %.3f [expr {[$sta_net $kind $scene max] * 1e15}]
  }
}

# Name the signal nets with a driver and a load
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# Summarize timing and the slew and capacitance checks
# The violation counters of the timer crash on this design, so the
# violators are counted in the report.
set channel [open $out/$tag.summary.tsv w]
emit $channel setup_wns_slow [format %.3f [worst_slack -corner slow -max]]
emit $channel setup_tns_slow [format %.1f [total_negative_slack -corner slow -max]]
emit $channel hold_wns_fast [format %.3f [worst_slack -corner fast -min]]
foreach corner {slow fast} {
  foreach check {max_slew max_capacitance} {
    set file $out/$tag.$corner.$check.rpt
    report_check_types -$check -violators -corner $corner -no_line_splits -digits 4 > $file
    set report [open $file]
    set pins [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} [read $report]]
    close $report
    set names [lmap {line pin} $pins { set pin }]
    emit $channel ${check}_$corner [llength $names] {*}$names
  }
}
close $channel
puts "Correlate: [exec cat $out/$tag.summary.tsv | cut -c1-200]"

# Sum each net's resistors in a SPEF, in ohm
proc spef_resistance {file} {
  set names [dict create]
  set sums [dict create]
  set channel [open $file]
  set section ""
  set net ""
  set stray 0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set words [split $line]
      switch -- [lindex $words 0] {
        *NAME_MAP { set section map }
        *D_NET {
          set section net
          set key [lindex $words 1]
          set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
          set net [string map {| / \\. .} $net]
          dict set sums $net 0.0
        }
        *RES { set section res }
        *CONN - *CAP - *END { set section "" }
        default {
          if {$section eq "map"} {
            dict set names [lindex $words 0] [lindex $words 1]
          }
        }
      }
      continue
    }
    if {$section eq "res"} {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] != 4} continue
      if {$net eq ""} {
        incr stray
        continue
      }
      dict set sums $net [expr {[dict get $sums $net] + [lindex $words 3]}]
    }
  }
  close $channel
  if {$stray > 0} {
    stage_error "$file holds $stray resistors outside a net"
  }
  return $sums
}

# Measure every signal net for the fit of the layer factors
# The sign-off side adds the sum of the net's extracted resistors.
if {$side eq "signoff"} {
  set resistance [spef_resistance $signoff_dir/parasitics/[dict get $spef_names slow].spef]
  puts "Correlate: summed the resistors of [dict size $resistance] nets"
}
set channel [open $out/$tag.all_nets.tsv w]
foreach net [signal_nets] {
  set name [$net getName]
  set ohms nan
  if {[info exists resistance] && [dict exists $resistance $name]} {
    set ohms [format %.1f [dict get $resistance $name]]
  }
  emit $channel $name [lindex [net_caps $net [dict get $scenes slow]] 1] {*}[layer_lengths $net] \
    [expr {[$net getSigType] eq "CLOCK"}] $ohms
}
close $channel

# Pick the endpoints and nets from sign-off
# The 20 worst setup endpoints of the func mode at slow come from the
# sign-off facts; the macro nets are the 20 with the most extracted wire
# capacitance among those that touch an SRAM pin.
if {$side eq "signoff"} {
  set facts [open $signoff_dir/timing/func/slow_1p08V_125C/sta.tsv]
  set ends {}
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 2] ne {slack max setup}} continue
    lappend ends [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 3]]
  }
  close $facts
  set picked [dict create]
  foreach end [lsort -real -index 0 $ends] {
    lassign $end slack pin port
    if {[dict exists $picked $pin]} continue
    dict set picked $pin [list $slack $port]
    if {[dict size $picked] == $endpoint_count} break
  }
  set channel [open $out/endpoints.tsv w]
  dict for {pin info} $picked {
    emit $channel $pin {*}$info
  }
  close $channel

  set macro_nets [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match u_*/u_macro [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set macro_nets [$net getName] [lindex [net_caps $net [dict get $scenes slow]] 1]
    }
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $macro_nets]]
  set channel [open $out/macro_nets.tsv w]
  foreach {name cap} [lrange $ranked 0 [expr {2 * $macro_net_count - 1}]] {
    emit $channel $name $cap
  }
  close $channel
  puts "Correlate: picked [dict size $picked] endpoints and [expr {min($macro_net_count, [dict size $macro_nets])}] of [dict size $macro_nets] macro nets"
}

# Name the flat net that a pin or port drives
# The timer names a net by its highest hierarchical name, the database by
# its flat one, so the net is found from the driving pin in the database.
proc flat_net_name {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string map {\\ {}} [$bterm getName]] eq $name} {
        return [[$bterm getNet] getName]
      }
    }
    stage_error "no port $name in the database"
  }
  return [[[sta::sta_to_db_pin $pin] getNet] getName]
}

# Time the worst path to each picked endpoint
# Each row holds the endpoint's arrival and slack, then the path's nets,
# each named by the pin that drives it.
set channel [open $out/endpoints.tsv]
set endpoints [split [string trim [read $channel]] \n]
close $channel
set paths [open $out/$tag.paths.tsv w]
set path_nets [dict create]
foreach row $endpoints {
  lassign [split $row \t] pin_name signoff_slack port
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  set ends [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    emit $paths $pin_name nan nan nan
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  set nets {}
  foreach point $points {
    set point_pin [get_property $point pin]
    if {![$point_pin is_driver]} continue
    set name [flat_net_name $point_pin]
    lappend nets $name
    dict set path_nets $name 1
  }
  emit $paths $pin_name [format %.3f $arrival] [format %.3f [get_property $end slack]] \
    [get_full_name [get_property [lindex $points 0] pin]] {*}$nets
}
close $paths

# Measure the picked nets
# The estimate sessions measure the nets that the sign-off paths use.
if {$side eq "signoff"} {
  set channel [open $out/path_nets.tsv w]
  foreach name [dict keys $path_nets] {
    emit $channel $name
  }
  close $channel
}
set picked_nets {}
foreach file {path_nets.tsv macro_nets.tsv} {
  set channel [open $out/$file]
  foreach line [split [string trim [read $channel]] \n] {
    lappend picked_nets [lindex [split $line \t] 0]
  }
  close $channel
}
set channel [open $out/$tag.nets.tsv w]
foreach name [lsort -unique $picked_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    emit $channel $name missing
    continue
  }
  set sta_net [sta::find_net $name]
  set driver_slew nan
  foreach pin [sta::net_driver_pins $sta_net] {
    catch {set driver_slew [format %.3f [get_property $pin slew_max]]}
  }
  emit $channel $name [llength [sta::net_load_pins $sta_net]] $driver_slew \
    {*}[net_caps $net [dict get $scenes slow]] {*}[net_caps $net [dict get $scenes fast]] \
    {*}[layer_lengths $net]
}
close $channel

puts "Correlate: $tag done"
