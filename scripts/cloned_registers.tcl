# Cloned registers of the final layout

# Read the settings
# CLONED_REGISTERS_DB is the database to list (default: the final one),
# CLONED_REGISTERS_SPEF a SPEF for the wire capacitance (default: the
# placement estimate), CLONED_REGISTERS_REPORT the list to write.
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
set db_file [setting CLONED_REGISTERS_DB $build_dir/final.odb]
set spef_file [setting CLONED_REGISTERS_SPEF ""]
set report_file [setting CLONED_REGISTERS_REPORT $build_dir/reports/cloned_registers_final.txt]
set corner slow

# Name a file from the project's root where it lies inside it
# The list's header then reads the same in every checkout.
proc project_path {path} {
  global project_dir
  if {[string first $project_dir/ $path] == 0} {
    return [string range $path [string length $project_dir/] end]
  }
  return $path
}

# Read the design
# A list left from an earlier run is removed first, so a failed run
# leaves none behind.
file delete $report_file
if {![file exists $db_file]} {
  stage_error "cloned_registers: $db_file does not exist"
}
puts "Cloned registers: reading $db_file"
read_libraries
read_db $db_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the copies and their originals
# The clone stage names each copy <original>_clone_<n>. Tie cells and
# nets that it names after a copy are not registers and are passed over.
set copies [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_clone_(\d+)$} [$inst getName] -> original number]} continue
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  if {[$block findInst $original] eq "NULL"} {
    stage_error "cloned_registers: [$inst getName] has no original $original"
  }
  dict lappend copies $original [list $number $inst]
}
if {[dict size $copies] == 0} {
  stage_error "cloned_registers: no register named *_clone_<n> in $db_file; the clone stage has not run on it"
}
puts "Cloned registers: [dict size $copies] registers with copies"

# Read or estimate the wire parasitics
# The SPEF is read with its own divider; with '|' the clock nets whose
# names hold an escaped '/' found no parasitics (runs/closure-third.rst).
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    stage_error "cloned_registers: $spef_file does not exist"
  }
  puts "Cloned registers: reading $spef_file"
  read_spef $spef_file
  set wire_source "extracted, [project_path $spef_file]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wire_source "placement estimate"
}
set scene [sta::find_scene $corner]

# Tell a cell that only repeats its input
# Repair buffers, inverters and hold delay cells sit between a register
# and its loads, so the loads are counted behind them.
proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# Sum the loads and the capacitance of a net and the repeaters behind it
proc tree_loads {net} {
  global scene
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    stage_error "cloned_registers: net [$net getName] is unknown to the timer"
  }
  set net_cap [$sta_net capacitance $scene max]
  set loads [llength [$net getBTerms]]
  set tree_cap $net_cap
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![repeater $inst]} {
      incr loads
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [tree_loads [$output getNet]] inner_loads inner_cap
      incr loads $inner_loads
      set tree_cap [expr {$tree_cap + $inner_cap}]
    }
  }
  return [list $loads $tree_cap $net_cap]
}

# Give an instance's name as the timer prints it
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Describe one copy: location, pins on its own net, loads and capacitance
proc describe {inst role} {
  global dbu
  lassign [$inst getLocation] x y
  set rows {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    lassign [tree_loads $net] loads tree_cap net_cap
    lappend rows [format "  %-8s %-64s %-3s %9.1f %8.1f %5d %6d %9.1f %9.1f" $role [plain_name [$inst getName]] \
      [[$output getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      $pins $loads [expr {$net_cap * 1e15}] [expr {$tree_cap * 1e15}]]
  }
  return $rows
}

# Write the list
file mkdir [file dirname $report_file]
set file [open $report_file w]
set total 0
dict for {original entries} $copies {
  incr total [llength $entries]
}
puts $file "Generated by scripts/cloned_registers.tcl (make cloned-registers) from [project_path $db_file]; do not edit"
puts $file ""
puts $file "Registers cloned by the clone stage"
puts $file "Capacitance at $corner ($wire_source): pin capacitance plus wire"
puts $file "Location: the cell's lower left corner. Pins: the pins on the register's own output net."
puts $file "Loads: the pins behind it, counted through buffers, inverters and delay cells."
puts $file "Net: the capacitance of its own output net. Tree: that net and every net behind its repeaters."
puts $file [format "%d registers, %d copies" [dict size $copies] $total]
foreach original [lsort -dictionary [dict keys $copies]] {
  set entries [lsort -integer -index 0 [dict get $copies $original]]
  puts $file ""
  set count [llength $entries]
  puts $file [format "register %s: %d %s" [plain_name $original] $count [expr {$count == 1 ? "copy" : "copies"}]]
  puts $file [format "  %-8s %-64s %-3s %9s %8s %5s %6s %9s %9s" role instance pin "x (um)" "y (um)" pins loads "net (fF)" "tree (fF)"]
  foreach row [describe [$block findInst $original] original] {
    puts $file $row
  }
  foreach entry $entries {
    lassign $entry number inst
    foreach row [describe $inst "copy $number"] {
      puts $file $row
    }
  }
}
close $file
puts "Cloned registers: [dict size $copies] registers, $total copies, wrote $report_file"
