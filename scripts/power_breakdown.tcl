# Power of the final layout by group, unit and register bank

# Read the settings
# The defaults are the files that the sign-off run writes: its copy of the
# final database (in which no name holds an escaped '/', so that every net
# finds its parasitics), its workload activity, its typical parasitics and
# the port loads of its power session.
# POWER_VCD names a waveform of the same workload, from which each bank's
# load rate is counted cycle by cycle. Without POWER_ACTIVITY set to a file,
# the SDC's clocks and the default input activity are used (a rough estimate
# for trying the script on an early database).
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) $project_dir/build/flow
}
source $project_dir/flow/load.tcl
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set signoff_dir [setting POWER_SIGNOFF $project_dir/build/signoff/blackcap_rms]
set db_file [setting POWER_DB $signoff_dir/layout/final.odb]
set spef_file [setting POWER_SPEF [lindex [glob -nocomplain $signoff_dir/parasitics/typ*.spef] 0]]
set activity_file [setting POWER_ACTIVITY $signoff_dir/activity/activity.tcl]
set ports_file [setting POWER_PORTS $signoff_dir/power/ports.sdc]
set sdc_file [setting POWER_SDC $flow_dir/blackcap_rms_func.sdc]
set vcd_file [setting POWER_VCD ""]
set vcd_scope [setting POWER_VCD_SCOPE bc_tb.dut]
set report_dir [setting POWER_REPORTS $build_dir/reports/power]
set clock_ports [setting POWER_CLOCK_PORTS {trig_clk ring_clk}]
set main_clock [lindex $clock_ports 0]
set period_ns [setting POWER_PERIOD_NS 8.70]
set target_mw [setting POWER_TARGET_MW 66.0]
set gate_flops [setting POWER_GATE_FLOPS 6]
set feed_fanout [setting POWER_FEED_FANOUT 8]
file mkdir $report_dir
foreach file [glob -nocomplain $report_dir/*] {
  file delete $file
}
foreach {label file} [list database $db_file constraints $sdc_file] {
  if {$file eq "" || ![file exists $file]} {
    stage_error "power_breakdown: the $label file '$file' does not exist"
  }
}

# Words of packed arrays
# The netlist numbers the bits of a packed array of words flat, so the
# word width gives the bank of each bit.
set word_bits {
  u_pair_search/inner_positions 12
  u_pair_search/middle_positions 12
  u_pair_search/arriving_first 7
  u_pair_search/arriving_last 7
  u_pair_search/issuing_first 7
  u_pair_search/issuing_last 7
  u_outer_bank/occupancy 4
  u_reduce/tag_pipe 6
  u_reduce/status_pipe 6
}

# Read the typical corner, as the sign-off power session does
# The SRAM models' clocked arcs are read as combinational, as there, so
# that the timer passes activity through them.
puts "Power: reading the typical Liberty"
lassign [dict get $corner_libraries typ] cell_library sram_suffix
read_liberty $platform_dir/lib/$cell_library.lib
foreach master $sram_masters {
  set channel [open $sram_dir/lib/${master}_$sram_suffix.lib]
  set text [read $channel]
  close $channel
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  set channel [open $report_dir/$master.lib w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $report_dir/$master.lib
}
puts "Power: reading $db_file"
read_db $db_file
if {[file exists $spef_file]} {
  set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  puts "Power: reading $spef_file (divider '$divider')"
  sta::set_path_divider $divider
  utl::teeStringBegin
  read_spef $spef_file
  set spef_log [utl::teeStringEnd]
  sta::set_path_divider /
  if {[regexp {STA-16(48|50)} $spef_log]} {
    stage_error "power_breakdown: the parasitics name nets or pins that $db_file does not have; use the database that the parasitics were extracted from"
  }
} else {
  puts "Power: no parasitics file; the wires are estimated from placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set spef_file "placement estimate"
}
set scene [sta::cmd_scene]

# Annotate the workload
if {[file exists $activity_file]} {
  if {![file exists $ports_file]} {
    stage_error "power_breakdown: the port loads $ports_file do not exist"
  }
  puts "Power: port loads from $ports_file, activity from $activity_file"
  source $ports_file
  namespace eval ::so {}
  source $activity_file
  set activity_source $activity_file
  set sdc_read 0
} else {
  puts "Power: no activity file; the SDC's clocks and an input activity of 0.1 are used"
  read_sdc $sdc_file
  set_power_activity -input -activity 0.1
  set activity_source "estimate: SDC clocks, input activity 0.1"
  set sdc_read 1
}

# Tell a name without its escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# Compute the power of every instance
puts "Power: computing the power of each instance"
set total_watts 0.0
set parts {internal 0.0 switching 0.0 leakage 0.0}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set power($name) [sta::instance_power $inst $scene]
  set sta_inst($name) $inst
  set cell($name) [get_property $inst ref_name]
  lassign $power($name) internal switching leakage total
  set total_watts [expr {$total_watts + $total}]
  dict set parts internal [expr {[dict get $parts internal] + $internal}]
  dict set parts switching [expr {[dict get $parts switching] + $switching}]
  dict set parts leakage [expr {[dict get $parts leakage] + $leakage}]
}
set names [lsort [array names power]]
puts "Power: [llength $names] instances, [milliwatts $total_watts] mW"

# Tell the clock cells
# A tree cell repeats or gates the clock: a buffer or an inverter on its
# input, or the clock gate on its clock pin.
proc tree_input {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL"} {
    return 0
  }
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return 1
  }
  return [expr {[string match *slgcp* [$cell name]] && [$pin port_name] eq "CLK"}]
}
proc output_net {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
      return [$pin net]
    }
  }
  return NULL
}
proc capacitance {pin} {
  return [expr {[get_property [$pin liberty_port] capacitance] * 1e-12}]
}

# Trace the clock networks from their ports
# Each clock net keeps its driver, and each sink the tree cell or port
# before it and the clock gate above it, if any.
puts "Power: tracing the clock networks from $clock_ports"
set tree_order {}
set sinks {}
set clock_nets {}
set queue {}
foreach port $clock_ports {
  lappend queue [list [get_nets $port] $port "" $port]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net driver gate root
  set net_name [plain [get_full_name $net]]
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [plain [get_full_name $inst]]
    lappend loads [list $name [capacitance $pin]]
    if {[tree_input $pin]} {
      set tree($name) [list $driver $gate $root $net_name]
      lappend tree_order $name
      set next_gate [expr {[string match *slgcp* $cell($name)] ? $name : $gate}]
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend queue [list $out $name $next_gate $root]
      }
    } else {
      if {[info exists sink($name)]} {
        lappend sink_pins($name) $pin
        continue
      }
      set sink($name) [list $driver $gate $root $net_name]
      set sink_pins($name) [list $pin]
      lappend sinks $name
      set leaf($driver) 1
    }
  }
  set clock_net($net_name) [list $driver $loads \
    [$net wire_capacitance $scene max] [sta::sta_to_db_net $net]]
  lappend clock_nets $net_name
}
set gates {}
foreach name $tree_order {
  if {[string match *slgcp* $cell($name)]} {
    lappend gates $name
  }
}
puts "Power: [llength $clock_nets] clock nets, [llength $tree_order] tree cells ([llength $gates] clock gates), [llength $sinks] sinks"

# Measure the clock pin power of each sink and gate
# The internal power that a clock pin draws is the difference when its
# activity is set to none. Every pin carries its own annotated activity,
# so no other pin changes.
foreach name $sinks {
  foreach pin $sink_pins($name) {
    sta::set_power_pin_activity $pin 0 0.5
  }
}
foreach name $gates {
  sta::set_power_pin_activity [$sta_inst($name) find_pin CLK] 0 0.5
}
foreach name [concat $sinks $gates] {
  set before [lindex $power($name) 0]
  set after [lindex [sta::instance_power $sta_inst($name) $scene] 0]
  set clock_pin($name) [expr {$before - $after}]
}

# Split the switching power of each clock net
# The driver's switching power is shared in proportion to the wire and to
# each load pin's capacitance.
set wire_watts 0.0
set tree_pin_watts 0.0
set sink_pin_watts 0.0
set port_nets {}
foreach net_name $clock_nets {
  lassign $clock_net($net_name) driver loads wire_cap db_net
  set pin_cap 0.0
  foreach load $loads {
    set pin_cap [expr {$pin_cap + [lindex $load 1]}]
  }
  set total_cap [expr {$wire_cap + $pin_cap}]
  if {![info exists power($driver)]} {
    lappend port_nets $net_name
    set share($net_name) 0.0
    continue
  }
  set switching [lindex $power($driver) 1]
  set share($net_name) [expr {$total_cap > 0 ? $switching / $total_cap : 0.0}]
  set net_wire($net_name) [expr {$share($net_name) * $wire_cap}]
  set wire_watts [expr {$wire_watts + $net_wire($net_name)}]
  foreach load $loads {
    lassign $load name cap
    set watts [expr {$share($net_name) * $cap}]
    if {![info exists pin_switching($name)]} {
      set pin_switching($name) 0.0
    }
    set pin_switching($name) [expr {$pin_switching($name) + $watts}]
    if {[info exists tree($name)]} {
      set tree_pin_watts [expr {$tree_pin_watts + $watts}]
    } else {
      set sink_pin_watts [expr {$sink_pin_watts + $watts}]
    }
  }
}

# Sum the tree cells and the sink clock pins
set tree_cell_watts 0.0
set tree_total_watts 0.0
set buffer_count 0
foreach name $tree_order {
  lassign $power($name) internal switching leakage total
  set tree_cell_watts [expr {$tree_cell_watts + $internal + $leakage}]
  set tree_total_watts [expr {$tree_total_watts + $total}]
  if {![string match *slgcp* $cell($name)]} {
    incr buffer_count
  }
}
set sink_internal {register 0.0 macro 0.0}
foreach name $sinks {
  set kind [expr {[[[sta::sta_to_db_inst $sta_inst($name)] getMaster] isBlock] ? "macro" : "register"}]
  set sink_kind($name) $kind
  dict set sink_internal $kind [expr {[dict get $sink_internal $kind] + $clock_pin($name)}]
}

# Measure the clock wire
# The routed length of each clock net, from its detailed routing; a
# database that is not routed yet has none.
set wire_um 0.0
set routed_names {}
foreach net_name $clock_nets {
  set db_net [lindex $clock_net($net_name) 3]
  if {[$db_net getWire] ne "NULL"} {
    lappend routed_names [$db_net getName]
  }
}
if {[llength $routed_names]} {
  suppress_message GRT 240
  report_wire_length -net $routed_names -detailed_route -file $report_dir/clock_wire.csv
  unsuppress_message GRT 240
  set channel [open $report_dir/clock_wire.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set wire_um [expr {$wire_um + [lindex $line 2]}]
  }
  close $channel
}

# Group the instances as the sign-off power check does
# Registers are the timer's registers, clock cells the traced tree cells,
# and macros the blocks; the rest is combinational. The sign-off check
# takes the instances with a clock on an output. Here the SRAM arcs are
# combinational, so the timer's clocks also pass the macros and reach
# their read logic; those cells are counted apart and stay in their group.
# The constraints are read only now, so that their clocks do not
# override the workload's activity above.
if {!$sdc_read} {
  puts "Power: reading $sdc_file to group the instances"
  read_sdc $sdc_file
}
foreach inst [all_registers -cells] {
  set group([plain [get_full_name $inst]]) sequential
}
set timer_clock {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set timer_clock [plain [get_full_name [$pin instance]]] 1
  }
}
foreach name $names {
  if {[[[sta::sta_to_db_inst $sta_inst($name)] getMaster] isBlock]} {
    set group($name) macro
  } elseif {[info exists tree($name)]} {
    set group($name) clock
  } elseif {![info exists group($name)]} {
    set group($name) combinational
  }
}
set group_watts {clock 0.0 sequential 0.0 combinational 0.0 macro 0.0}
foreach name $names {
  dict set group_watts $group($name) [expr {[dict get $group_watts $group($name)] + [lindex $power($name) 3]}]
}
set tree_not_clock 0
foreach name $tree_order {
  incr tree_not_clock [expr {![dict exists $timer_clock $name]}]
}
set clock_not_tree 0
set clock_not_tree_watts 0.0
foreach name [dict keys $timer_clock] {
  if {[info exists tree($name)] || $group($name) eq "macro"} continue
  incr clock_not_tree
  set clock_not_tree_watts [expr {$clock_not_tree_watts + [lindex $power($name) 3]}]
}

# Find the unit of each instance
# A unit is the first part of a hierarchical name that some register or
# macro has; the clone stage's prefix is dropped. A cell that the flow
# inserted without one belongs to the unit that drives it.
proc name_unit {name} {
  regsub {^clone_\d+_} $name {} name
  set slash [string first / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}
foreach name $sinks {
  dict set known_units [name_unit $name] 1
}
proc known_unit {name} {
  global known_units
  set found [name_unit $name]
  return [expr {[dict exists $known_units $found] ? $found : ""}]
}
proc unit_of {name} {
  global unit sta_inst
  if {[info exists unit($name)]} {
    return $unit($name)
  }
  set found [known_unit $name]
  set seen {}
  set current $name
  while {$found eq "" && $current ni $seen} {
    lappend seen $current
    set driver ""
    foreach pin [get_pins -of_objects $sta_inst($current)] {
      if {[get_property $pin direction] ne "input" || [$pin net] eq "NULL"} continue
      foreach other [get_pins -of_objects [$pin net]] {
        if {[get_property $other direction] eq "output"} {
          set driver [plain [get_full_name [$other instance]]]
        }
      }
      if {$driver eq ""} {
        set found "(ports)"
      }
      break
    }
    if {$driver eq "" || ![info exists sta_inst($driver)]} {
      if {$found eq ""} {
        set found "(physical cells)"
      }
      break
    }
    set current $driver
    set found [known_unit $driver]
  }
  set unit($name) $found
  return $found
}

# Count the sinks below each tree cell by unit
foreach name $sinks {
  set sink_unit($name) [unit_of $name]
  set driver [lindex $sink($name) 0]
  while {[info exists tree($driver)]} {
    dict incr below($driver) $sink_unit($name)
    set driver [lindex $tree($driver) 0]
  }
}

# Sum each unit
# A clock cell's power is shared among the units of the sinks below it.
# A load that the tree builder added to balance a net has no sinks; it
# goes with its driver.
proc add {key column watts} {
  global unit_watts
  if {![dict exists $unit_watts $key $column]} {
    dict set unit_watts $key $column 0.0
  }
  dict set unit_watts $key $column [expr {[dict get $unit_watts $key $column] + $watts}]
}
set unit_watts {}
foreach name $names {
  set watts [lindex $power($name) 3]
  set owner $name
  while {[info exists tree($owner)] && ![info exists below($owner)]} {
    set owner [lindex $tree($owner) 0]
  }
  if {$group($name) eq "clock" && [info exists below($owner)]} {
    set count [tcl::mathop::+ {*}[dict values $below($owner)]]
    dict for {key sinks_below} $below($owner) {
      add $key clock [expr {$watts * $sinks_below / $count}]
    }
    continue
  }
  add [unit_of $name] $group($name) $watts
}
foreach name $sinks {
  if {$sink_kind($name) ne "register"} continue
  set key $sink_unit($name)
  dict incr unit_registers $key
  if {[lindex $sink($name) 1] ne ""} {
    dict incr unit_gated $key
  }
  add $key clock_pin $clock_pin($name)
}

# Tell the bank of a register
# A bank is the register's RTL name without its bit index, or the word
# of a packed array. A copy from the clone stage joins its original's bank.
proc bank_of {name} {
  global word_bits
  regsub {_clone_\d+$} $name {} base
  regsub {\$_.*$} $base {} base
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $base -> base bit
  if {$bit ne "" && [dict exists $word_bits $base]} {
    set width [dict get $word_bits $base]
    return [list "$base\[[expr {$bit / $width}]\]" $base $bit]
  }
  return [list $base $base $bit]
}

# Collect each register's clock cost and the activity of its outputs
# The clock cost is what gating would stop: its clock pin's internal power
# and capacitance, and its share of the leaf net's wire and of the leaf
# driver's internal power.
set frequency [expr {1.0 / ($period_ns * 1e-9)}]
foreach name $sinks {
  if {$sink_kind($name) ne "register"} continue
  lassign $sink($name) driver gate root net_name
  set loads [llength [lindex $clock_net($net_name) 1]]
  set wire_share [expr {[info exists net_wire($net_name)] ? $net_wire($net_name) / $loads : 0.0}]
  set buffer_share 0.0
  if {[info exists tree($driver)] && ![string match *slgcp* $cell($driver)]} {
    set buffer_share [expr {([lindex $power($driver) 0] + [lindex $power($driver) 2]) / $loads}]
  }
  set toggles 0.0
  foreach pin [get_pins -of_objects $sta_inst($name)] {
    if {[get_property $pin direction] ne "output"} continue
    set toggles [expr {max($toggles, [lindex [get_property $pin activity] 0] / $frequency)}]
  }
  lassign [bank_of $name] bank base bit
  set enable [regexp {\$_S?DFFC?E_} $name]
  set register($name) [list $sink_unit($name) $bank [expr {$gate eq "" ? "free" : $gate}] $root \
    $clock_pin($name) $pin_switching($name) $wire_share $buffer_share [lindex $power($name) 3] $toggles $enable]
  dict lappend bank_registers $bank $name
  set bank_base($bank) $base
  if {$bit ne ""} {
    lappend bank_bits($bank) $bit
  }
}

# Split each bank into the groups that one new gate would clock
# A group is up to POWER_GATE_FLOPS neighbouring bits; copies go with the
# bit that they copy.
dict for {bank members} $bank_registers {
  set order [expr {[info exists bank_bits($bank)] ? [lsort -integer -unique $bank_bits($bank)] : {}}]
  set groups($bank) {}
  for {set first 0} {$first < max(1, [llength $order])} {incr first $gate_flops} {
    set chunk [lrange $order $first [expr {$first + $gate_flops - 1}]]
    lappend groups($bank) [expr {[llength $chunk] ? [list [lindex $chunk 0] [lindex $chunk end]] : {}}]
  }
  foreach name $members {
    lassign [bank_of $name] - - bit
    set group_of($name) [expr {$bit eq "" ? 0 : [lsearch -exact $order $bit] / $gate_flops}]
  }
}

# Count each bank's load cycles in the waveform
# A cycle counts when any bit of the bank, or of one of its groups,
# changes after the rising edge of the main clock. Several lines at one
# time are taken together.
set vcd_cycles 0
if {$vcd_file ne ""} {
  if {![file exists $vcd_file]} {
    stage_error "power_breakdown: the waveform $vcd_file does not exist"
  }
  puts "Power: counting load cycles in $vcd_file"
  foreach bank [dict keys $bank_registers] {
    set key [string map {/ .} $bank_base($bank)]
    dict lappend wanted $key $bank
  }
  set channel [open $vcd_file]
  set scopes {}
  set clock_id ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      {$scope} {
        lappend scopes [lindex $words 2]
      }
      {$upscope} {
        set scopes [lrange $scopes 0 end-1]
      }
      {$var} {
        lassign $words -> kind width id reference
        set path [join [concat $scopes [list $reference]] .]
        if {$path eq "$vcd_scope.$main_clock"} {
          set clock_id $id
        }
        set key [string range $path [expr {[string length $vcd_scope] + 1}] end]
        if {[string match $vcd_scope.* $path] && [dict exists $wanted $key]} {
          foreach bank [dict get $wanted $key] {
            set ranges {}
            if {[info exists bank_bits($bank)]} {
              lappend ranges $bank [list [tcl::mathfunc::min {*}$bank_bits($bank)] [tcl::mathfunc::max {*}$bank_bits($bank)]]
              set index 0
              foreach range $groups($bank) {
                lappend ranges "$bank#$index" $range
                incr index
              }
            } else {
              lappend ranges $bank [list 0 [expr {$width - 1}]] "$bank#0" [list 0 [expr {$width - 1}]]
            }
            foreach {count_key range} $ranges {
              lassign $range low high
              if {$high >= $width} continue
              dict lappend watch $id [list $count_key [expr {$width - 1 - $high}] [expr {$width - 1 - $low}]]
              set vcd_key($count_key) 1
            }
            set vcd_width($id) $width
            set vcd_bank($bank) 1
          }
        } elseif {[string match $vcd_scope.* $path] && $width == 1 && [regexp {^(.*)\[(\d+)\]$} $key -> element_key bit] && [dict exists $wanted $element_key]} {
          # An unpacked array of single bits is a variable for each bit.
          foreach bank [dict get $wanted $element_key] {
            set index 0
            foreach range $groups($bank) {
              if {[llength $range] && $bit >= [lindex $range 0] && $bit <= [lindex $range 1]} {
                dict lappend watch $id [list "$bank#$index" 0 0]
                set vcd_key($bank#$index) 1
              }
              incr index
            }
            dict lappend watch $id [list $bank 0 0]
            set vcd_key($bank) 1
            set vcd_width($id) 1
            set vcd_bank($bank) 1
          }
        }
      }
      {$enddefinitions} {
        break
      }
    }
  }
  if {$clock_id eq ""} {
    stage_error "power_breakdown: $vcd_scope.$main_clock is not in $vcd_file"
  }
  foreach id [dict keys $watch] {
    set value($id) [string repeat x $vcd_width($id)]
  }
  set clock_value x
  set changed {}
  set rose 0
  proc settle {} {
    uplevel #0 {
      if {$rose} {
        incr vcd_cycles
      }
      dict for {id new} $changed {
        foreach entry [dict get $watch $id] {
          lassign $entry count_key first last
          if {[string range $value($id) $first $last] ne [string range $new $first $last]
              && [lindex [dict get $load_count $count_key] 1] != $vcd_cycles} {
            dict set load_count $count_key [list [expr {[lindex [dict get $load_count $count_key] 0] + 1}] $vcd_cycles]
          }
        }
        set value($id) $new
      }
      set changed {}
      set rose 0
    }
  }
  set load_count {}
  foreach count_key [array names vcd_key] {
    dict set load_count $count_key {0 -1}
  }
  while {[gets $channel line] >= 0} {
    set first [string index $line 0]
    if {$first eq "#"} {
      settle
      continue
    }
    if {$first eq "b"} {
      lassign [split $line] bits id
      set bits [string range $bits 1 end]
    } elseif {$first in {0 1 x z}} {
      set bits $first
      set id [string range $line 1 end]
    } else {
      continue
    }
    if {$id eq $clock_id} {
      if {$clock_value eq "0" && $bits eq "1"} {
        set rose 1
      }
      set clock_value $bits
    }
    if {![dict exists $watch $id]} continue
    set missing [expr {$vcd_width($id) - [string length $bits]}]
    if {$missing > 0} {
      set fill [expr {[string index $bits 0] in {x z} ? [string index $bits 0] : 0}]
      set bits [string repeat $fill $missing]$bits
    }
    dict set changed $id $bits
  }
  settle
  close $channel
  puts "Power: $vcd_cycles cycles of $main_clock, [array size vcd_bank] of [dict size $bank_registers] banks found"
}

# Sum each bank
# The load rate is the waveform's fraction of cycles; without a waveform
# it is the sum of its bits' toggles per cycle, which is at least the
# true rate. Gating would save the clock cost of each group's free
# flip-flops in the cycles in which the group does not load.
proc load_rate {count_key toggle_sum} {
  global vcd_key load_count vcd_cycles
  if {[info exists vcd_key($count_key)]} {
    return [list [expr {double([lindex [dict get $load_count $count_key] 0]) / $vcd_cycles}] waveform]
  }
  return [list [expr {min(1.0, $toggle_sum)}] "toggle sum"]
}
set bank_rows {}
dict for {bank members} $bank_registers {
  set sums {0.0 0.0 0.0 0.0 0.0}
  set gated 0
  set enable 0
  set toggle_sum 0.0
  set toggle_most 0.0
  set group_cost {}
  set group_toggles {}
  foreach name $members {
    lassign $register($name) key - gate root clock_internal pin_watts wire_share buffer_share total toggles is_enable
    set sums [lmap sum $sums add [list $clock_internal $pin_watts $wire_share $buffer_share $total] {expr {$sum + $add}}]
    incr gated [expr {$gate ne "free"}]
    incr enable $is_enable
    set toggle_sum [expr {$toggle_sum + $toggles}]
    set toggle_most [expr {max($toggle_most, $toggles)}]
    set index $group_of($name)
    if {![dict exists $group_toggles $index]} {
      dict set group_toggles $index 0.0
    }
    dict set group_toggles $index [expr {[dict get $group_toggles $index] + $toggles}]
    if {$gate eq "free"} {
      if {![dict exists $group_cost $index]} {
        dict set group_cost $index 0.0
      }
      dict set group_cost $index [expr {[dict get $group_cost $index] + $clock_internal + $pin_watts + $wire_share + $buffer_share}]
    }
  }
  set bits [llength $members]
  lassign [load_rate $bank $toggle_sum] rate rate_source
  set saving 0.0
  dict for {index cost} $group_cost {
    set group_rate [lindex [load_rate "$bank#$index" [dict get $group_toggles $index]] 0]
    set saving [expr {$saving + $cost * (1.0 - $group_rate)}]
  }
  set unit_name [lindex $register([lindex $members 0]) 0]
  set bank_row($bank) [list $unit_name $bits $gated $enable {*}$sums \
    [expr {$toggle_sum / $bits}] $toggle_most [expr {min(1.0, $toggle_sum)}] $rate $rate_source $root \
    $saving [dict size $group_cost]]
  lappend bank_rows $bank
}

# Price a new clock gate and its feed buffer
# A gate draws its clock pin's internal power and capacitance on the free
# clock; the figures are the mean of the gates that the design has.
set gate_watts 0.0
set gate_count 0
foreach name $gates {
  if {[lindex $tree($name) 1] ne ""} continue
  set gate_watts [expr {$gate_watts + $clock_pin($name) + $pin_switching($name)}]
  incr gate_count
}
set gate_watts [expr {$gate_count ? $gate_watts / $gate_count : 0.0}]
set feed_watts 0.0
set feed_count 0
foreach net_name $clock_nets {
  set driver [lindex $clock_net($net_name) 0]
  if {![info exists tree($driver)] || [string match *slgcp* $cell($driver)] || [lindex $tree($driver) 1] ne ""} continue
  set loads [lindex $clock_net($net_name) 1]
  set register_leaf [expr {[llength $loads] >= 6}]
  foreach load $loads {
    if {![info exists register([lindex $load 0])]} {
      set register_leaf 0
    }
  }
  if {!$register_leaf} continue
  set feed_watts [expr {$feed_watts + [lindex $power($driver) 3]}]
  incr feed_count
}
set feed_watts [expr {$feed_count ? $feed_watts / $feed_count : 0.0}]

# Gather the candidate banks
# A candidate names register arrays, or a whole unit by its name and a
# '/'. In a whole unit only the registers that hold their value through
# an enable are taken.
set candidates {
  "pair search: position words" {u_pair_search/inner_positions u_pair_search/middle_positions}
  "pair search: issuing ranges" {u_pair_search/issuing_first u_pair_search/issuing_last}
  "pair search: occupancy" {u_pair_search/inner_held u_pair_search/middle_held}
  "pair search: arriving ranges" {u_pair_search/arriving_first u_pair_search/arriving_last u_pair_search/arriving_nonempty}
  "pair search: remaining" {u_pair_search/remaining}
  "seed generator: held registers" {u_seed_gen/}
  "event control" {u_event_ctrl/}
  "outer bank" {u_outer_bank/}
  "reduction" {u_reduce/}
  "configuration registers" {u_cfg_regs/}
}
set saving_rows {}
set candidate_banks {}
foreach {label names_given} $candidates {
  set row {0 0 0.0 0.0 0 0.0}
  foreach bank $bank_rows {
    lassign $bank_row($bank) unit_name bits gated enable clock_internal pin_watts wire_share buffer_share total - - - rate - root saving new_gates
    if {$root ne $main_clock || $gated == $bits} continue
    regsub {(\[\d+\])+$} $bank {} family
    set hit 0
    foreach given $names_given {
      if {$family eq $given || ([string index $given end] eq "/" && [string first $given $bank] == 0 && $enable)} {
        set hit 1
      }
    }
    if {!$hit} continue
    dict set candidate_banks $bank 1
    set cost [expr {($clock_internal + $pin_watts + $wire_share + $buffer_share) * ($bits - $gated) / $bits}]
    lassign $row banks flops clock_cost saved gate_total weighted
    set row [list [incr banks] [incr flops [expr {$bits - $gated}]] [expr {$clock_cost + $cost}] \
      [expr {$saved + $saving}] [incr gate_total $new_gates] [expr {$weighted + $rate * ($bits - $gated)}]]
  }
  lassign $row banks flops clock_cost saved gate_total weighted
  set feeds [expr {($gate_total + $feed_fanout - 1) / $feed_fanout}]
  set added [expr {$gate_total * $gate_watts + $feeds * $feed_watts}]
  lappend saving_rows [list $label $banks $flops $clock_cost $saved $gate_total $feeds $added [expr {$saved - $added}] \
    [expr {$flops ? $weighted / $flops : 0.0}]]
}
set saving_rows [lsort -real -decreasing -index 8 $saving_rows]
set other_flops 0
set other_cost 0.0
set other_saving 0.0
foreach bank $bank_rows {
  lassign $bank_row($bank) unit_name bits gated enable clock_internal pin_watts wire_share buffer_share total - - - rate - root saving
  if {$root ne $main_clock || $gated == $bits || [dict exists $candidate_banks $bank]} continue
  incr other_flops [expr {$bits - $gated}]
  set other_cost [expr {$other_cost + ($clock_internal + $pin_watts + $wire_share + $buffer_share) * ($bits - $gated) / $bits}]
  set other_saving [expr {$other_saving + $saving}]
}

# Write the tables
proc table {file header rows} {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}
proc listed_unit {name} {
  global tree below
  set owner $name
  while {[info exists tree($owner)] && ![info exists below($owner)]} {
    set owner [lindex $tree($owner) 0]
  }
  if {![info exists below($owner)]} {
    return [unit_of $name]
  }
  return [expr {[dict size $below($owner)] == 1 ? [lindex [dict keys $below($owner)] 0] : "(shared clock)"}]
}
table $report_dir/instances.tsv {instance cell group unit internal_mw switching_mw leakage_mw total_mw} \
  [lmap name $names {list $name $cell($name) $group($name) [listed_unit $name] {*}[lmap watts $power($name) {format %.6f [expr {$watts * 1e3}]}]}]
table $report_dir/registers.tsv {register unit bank clock root clock_pin_mw clock_pin_switching_mw leaf_wire_mw leaf_buffer_mw register_mw output_toggles_per_cycle enable} \
  [lmap name [lsort [array names register]] {
    lassign $register($name) unit_name bank gate root clock_internal pin_watts wire_share buffer_share total toggles enable
    list $name $unit_name $bank $gate $root [format %.6f [expr {$clock_internal * 1e3}]] [format %.6f [expr {$pin_watts * 1e3}]] \
      [format %.6f [expr {$wire_share * 1e3}]] [format %.6f [expr {$buffer_share * 1e3}]] [format %.6f [expr {$total * 1e3}]] \
      [format %.5f $toggles] $enable
  }]
table $report_dir/banks.tsv {bank unit bits gated enable clock_pin_mw clock_pin_switching_mw leaf_wire_mw leaf_buffer_mw register_mw toggles_per_bit_cycle most_toggles_per_cycle toggle_sum_bound load_rate rate_source clock gating_saving_mw new_gates} \
  [lmap bank [lsort $bank_rows] {
    lassign $bank_row($bank) unit_name bits gated enable clock_internal pin_watts wire_share buffer_share total mean most bound rate source root saving new_gates
    list $bank $unit_name $bits $gated $enable {*}[lmap watts [list $clock_internal $pin_watts $wire_share $buffer_share $total] {format %.5f [expr {$watts * 1e3}]}] \
      [format %.5f $mean] [format %.5f $most] [format %.5f $bound] [format %.5f $rate] $source $root [format %.5f [expr {$saving * 1e3}]] $new_gates
  }]
# Tell each tree cell's place: a clock gate, a leaf that drives sinks, a
# balancing load without a load of its own, or a buffer above the leaves
proc tree_kind {name} {
  global cell leaf sta_inst
  if {[string match *slgcp* $cell($name)]} {
    return gate
  }
  if {[info exists leaf($name)]} {
    return leaf
  }
  if {[output_net $sta_inst($name)] eq "NULL"} {
    return load
  }
  return upper
}
set kind_watts {}
set kind_count {}
foreach name $tree_order {
  set kind [tree_kind $name]
  dict incr kind_count $kind
  if {![dict exists $kind_watts $kind]} {
    dict set kind_watts $kind 0.0
  }
  dict set kind_watts $kind [expr {[dict get $kind_watts $kind] + [lindex $power($name) 3]}]
}
table $report_dir/clock_cells.tsv {cell type place driver gate clock sinks_below internal_mw switching_mw leakage_mw total_mw} \
  [lmap name $tree_order {
    lassign $tree($name) driver gate root
    set count [expr {[info exists below($name)] ? [tcl::mathop::+ {*}[dict values $below($name)]] : 0}]
    list $name $cell($name) [tree_kind $name] $driver [expr {$gate eq "" ? "free" : $gate}] $root $count {*}[lmap watts $power($name) {format %.5f [expr {$watts * 1e3}]}]
  }]
foreach bank $bank_rows {
  regsub {(\[\d+\])+$} $bank {} family
  lassign $bank_row($bank) unit_name bits gated enable clock_internal pin_watts wire_share buffer_share total - - - rate - root
  if {![info exists family_row($family)]} {
    set family_row($family) [list $unit_name 0 0 0 0 0.0 0.0 0.0 1.0 0.0 $root]
  }
  lassign $family_row($family) - banks all_bits all_gated all_enable cost family_watts weighted least most
  set family_row($family) [list $unit_name [incr banks] [incr all_bits $bits] [incr all_gated $gated] [incr all_enable $enable] \
    [expr {$cost + $clock_internal + $pin_watts + $wire_share + $buffer_share}] [expr {$family_watts + $total}] \
    [expr {$weighted + $rate * $bits}] [expr {min($least, $rate)}] [expr {max($most, $rate)}] $root]
}
table $report_dir/families.tsv {family unit banks bits gated enable clock_cost_mw register_mw load_rate_mean load_rate_least load_rate_most clock} \
  [lmap family [lsort [array names family_row]] {
    lassign $family_row($family) unit_name banks bits gated enable cost family_watts weighted least most root
    list $family $unit_name $banks $bits $gated $enable [format %.4f [expr {$cost * 1e3}]] [format %.4f [expr {$family_watts * 1e3}]] \
      [format %.5f [expr {$weighted / $bits}]] [format %.5f $least] [format %.5f $most] $root
  }]
set sorted_units [lsort [dict keys $unit_watts]]
table $report_dir/units.tsv {unit registers gated clock_mw clock_pin_mw sequential_mw combinational_mw macro_mw total_mw} \
  [lmap key $sorted_units {
    set columns {}
    foreach column {clock clock_pin sequential combinational macro} {
      lappend columns [expr {[dict exists $unit_watts $key $column] ? [milliwatts [dict get $unit_watts $key $column]] : "0.000"}]
    }
    set total [expr {[lindex $columns 0] + [lindex $columns 2] + [lindex $columns 3] + [lindex $columns 4]}]
    list $key [expr {[dict exists $unit_registers $key] ? [dict get $unit_registers $key] : 0}] \
      [expr {[dict exists $unit_gated $key] ? [dict get $unit_gated $key] : 0}] {*}$columns [format %.3f $total]
  }]

# Write the summary
set channel [open $report_dir/summary.txt w]
proc say {text} {
  global channel
  puts $channel $text
  puts "Power: $text"
}
say "database $db_file"
say "parasitics $spef_file"
say "activity $activity_source"
say "corner typical ($cell_library)"
say [format "total %.3f mW: internal %.3f, switching %.3f, leakage %.3f" [expr {$total_watts * 1e3}] \
  [expr {[dict get $parts internal] * 1e3}] [expr {[dict get $parts switching] * 1e3}] [expr {[dict get $parts leakage] * 1e3}]]
dict for {key watts} $group_watts {
  say [format "group %s %.3f mW" $key [expr {$watts * 1e3}]]
}
say [format "group check: %d tree cells without a clock in the timer; %d other cells with a clock in the timer, %.3f mW" \
  $tree_not_clock $clock_not_tree [expr {$clock_not_tree_watts * 1e3}]]
set register_pins [dict get $sink_internal register]
set macro_pins [dict get $sink_internal macro]
say [format "clock network %.3f mW: tree cells %.3f (internal and leakage %.3f, tree input pins %.3f), clock wire %.3f, sink pins %.3f (capacitance %.3f, register clock pins %.3f, macro clock pins %.3f)" \
  [expr {($tree_cell_watts + $tree_pin_watts + $wire_watts + $sink_pin_watts + $register_pins + $macro_pins) * 1e3}] \
  [expr {($tree_cell_watts + $tree_pin_watts) * 1e3}] [expr {$tree_cell_watts * 1e3}] [expr {$tree_pin_watts * 1e3}] \
  [expr {$wire_watts * 1e3}] [expr {($sink_pin_watts + $register_pins + $macro_pins) * 1e3}] [expr {$sink_pin_watts * 1e3}] \
  [expr {$register_pins * 1e3}] [expr {$macro_pins * 1e3}]]
say [format "clock tree cells total %.3f mW; nets driven by ports: %s" [expr {$tree_total_watts * 1e3}] $port_nets]
say [format "clock cells %d buffers and inverters, %d gates; clock wire %.0f um on %d routed of %d nets" \
  $buffer_count [llength $gates] $wire_um [llength $routed_names] [llength $clock_nets]]
foreach kind {upper leaf gate load} {
  say [format "clock cells, %s: %d cells, %.3f mW" $kind \
    [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}] \
    [expr {[dict exists $kind_watts $kind] ? [dict get $kind_watts $kind] * 1e3 : 0.0}]]
}
set register_count [llength [array names register]]
set gated_count 0
foreach name [array names register] {
  incr gated_count [expr {[lindex $register($name) 2] ne "free"}]
}
say "registers $register_count on clock trees, $gated_count behind a clock gate, [expr {$register_count - $gated_count}] on the free clock"
say [format "new gate %.4f mW (mean of %d gates on the free clock), feed buffer %.4f mW (mean of %d leaf buffers), %d flip-flops a gate, %d gates a buffer" \
  [expr {$gate_watts * 1e3}] $gate_count [expr {$feed_watts * 1e3}] $feed_count $gate_flops $feed_fanout]
if {$vcd_file ne ""} {
  say "load rates from $vcd_file, $vcd_cycles cycles of $main_clock"
}
set needed [expr {$total_watts * 1e3 - $target_mw}]
say [format "target %.1f mW, %.3f mW to save" $target_mw $needed]
set running 0.0
foreach row $saving_rows {
  lassign $row label banks flops clock_cost saved gates feeds gate_cost net rate
  set running [expr {$running + $net}]
  say [format "saving %-34s %4d banks %5d flops rate %.4f clock %7.3f mW saved %7.3f gates %4d feeds %3d cost %6.3f net %7.3f sum %7.3f%s" \
    $label $banks $flops $rate [expr {$clock_cost * 1e3}] [expr {$saved * 1e3}] $gates $feeds [expr {$gate_cost * 1e3}] \
    [expr {$net * 1e3}] [expr {$running * 1e3}] [expr {$running * 1e3 >= $needed ? " (target reached)" : ""}]]
}
say [format "not candidates: %d free flip-flops of %s, clock %.3f mW, saved at most %.3f mW before gates" \
  $other_flops $main_clock [expr {$other_cost * 1e3}] [expr {$other_saving * 1e3}]]
close $channel
puts "Power: tables in $report_dir"
