# Antenna diodes at the macros
#
# check_antennas sees a macro only through its LEF, and an SRAM's LEF
# states only part of the wire inside it. On the GDS, with the metal and
# the gates inside the macros, a net into a macro input can break the
# technology LEF's ratio of 200 while check_antennas passes: in the layout
# of commit a8fbbfa the strict antenna check read 264 on Metal3 at
# u_inner_buffer/u_macro/B_ADDR[4]. A driver inside a macro joins its
# output only through the macro's metal, so the cells that a macro drives
# are exposed the same way. Each signal input of a macro, and each cell
# input that a macro output drives, gets one sg13g2_antennanp placed
# beside it and joined to its net, whatever check_antennas reads. The
# diode joins on Metal1, so it counts from the lowest metal up.
#
# Each such diode notes the instance and pin that it protects in the
# property macro_diode_pin, so that the routed ECO can put it back on the
# net of that pin after it has changed the netlist.

set macro_diode_master sg13g2_antennanp
set macro_diode_property macro_diode_pin

# A macro is a master of class BLOCK
proc macro_diode_is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# The pins that need a diode, as a list of {instance pin} names
# The signal inputs of each macro, clock pins included, and every input of
# a cell other than a diode on a net that a macro output drives.
proc macro_diode_targets {block} {
  global macro_diode_master
  set targets {}
  foreach inst [$block getInsts] {
    if {![macro_diode_is_macro $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend targets [list [$inst getName] [[$iterm getMTerm] getName]]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[macro_diode_is_macro $load_inst]} continue
          if {[[$load_inst getMaster] getName] eq $macro_diode_master} continue
          if {[[$load getMTerm] getIoType] ne "INPUT"} continue
          lappend targets [list [$load_inst getName] [[$load getMTerm] getName]]
        }
      }
    }
  }
  return [lsort -unique $targets]
}

# The pin that a diode protects, or "" for any other diode
proc macro_diode_pin_of {inst} {
  global macro_diode_property
  set property [odb::dbStringProperty_find $inst $macro_diode_property]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

# The instance terminal of an {instance pin} name, or NULL
proc macro_diode_iterm {block target} {
  lassign $target inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $pin_name]
}

# The diodes that protect a pin, as a dict from {instance pin} to instances
proc macro_diode_map {block} {
  global macro_diode_master
  set map [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_diode_master} continue
    set target [macro_diode_pin_of $inst]
    if {$target eq ""} continue
    dict lappend map $target $inst
  }
  return $map
}

# Where a diode goes: outside the macro edge nearest to a macro pin, past
# the halo, or at the cell for a cell's pin. Legalization then puts it on
# the nearest free site.
proc macro_diode_location {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {![macro_diode_is_macro $inst]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set clearance [expr {round($::env(MACRO_HALO) * $dbu)}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - $height}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - $width}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list $x $y]
}

# Put each macro diode on the net of the pin that it protects
# A diode whose pin no longer exists is removed. Returns the number moved
# to another net.
proc macro_diodes_reconnect {block} {
  set moved 0
  set removed 0
  dict for {target insts} [macro_diode_map $block] {
    set iterm [macro_diode_iterm $block $target]
    foreach inst $insts {
      set diode_iterm [$inst findITerm A]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
        incr removed
        continue
      }
      set net [$iterm getNet]
      if {[$diode_iterm getNet] ne $net} {
        if {[$diode_iterm getNet] ne "NULL"} {
          $diode_iterm disconnect
        }
        $diode_iterm connect $net
        incr moved
      }
    }
  }
  puts "Macro diodes: $moved put on the net of their pin, $removed removed with their pin"
  return $moved
}

# Add a diode at each pin that needs one and has none
# The new diodes are PLACED at their pin; the caller legalizes them and
# runs global_connect. Returns the number added.
proc macro_diodes_add {block} {
  global macro_diode_master macro_diode_property
  set master [[ord::get_db] findMaster $macro_diode_master]
  if {$master eq "NULL"} {
    stage_error "macro diodes: no master $macro_diode_master"
  }
  set map [macro_diode_map $block]
  set index 0
  set added 0
  foreach target [macro_diode_targets $block] {
    if {[dict exists $map $target]} continue
    set iterm [macro_diode_iterm $block $target]
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master macro_diode_$index]
    lassign [macro_diode_location $iterm] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    odb::dbStringProperty_create $inst $macro_diode_property $target
    incr added
  }
  puts "Macro diodes: $added added"
  return $added
}

# Check that each pin that needs a diode has one on its net, and report
# how far the diodes lie from their pins. Fails the stage on a pin without.
proc macro_diodes_report {block file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set map [macro_diode_map $block]
  set targets [macro_diode_targets $block]
  set missing 0
  set macro_pins 0
  set loads 0
  set worst 0.0
  set total 0.0
  set channel [open $file w]
  puts $channel "# Macro diodes: pin, diode, distance from the pin centre to the diode's A pin centre (um)"
  foreach target $targets {
    set iterm [macro_diode_iterm $block $target]
    if {[macro_diode_is_macro [$iterm getInst]]} {
      incr macro_pins
    } else {
      incr loads
    }
    set found ""
    if {[dict exists $map $target]} {
      foreach inst [dict get $map $target] {
        if {[[$inst findITerm A] getNet] eq [$iterm getNet]} {
          set found $inst
          break
        }
      }
    }
    if {$found eq ""} {
      incr missing
      puts $channel "[join $target /] none"
      continue
    }
    set pin [$iterm getBBox]
    set diode [[$found findITerm A] getBBox]
    set distance [expr {(abs(([$pin xMin] + [$pin xMax]) - ([$diode xMin] + [$diode xMax])) \
      + abs(([$pin yMin] + [$pin yMax]) - ([$diode yMin] + [$diode yMax]))) / 2.0 / $dbu}]
    set worst [expr {max($worst, $distance)}]
    set total [expr {$total + $distance}]
    puts $channel [format "%s %s %.2f" [join $target /] [$found getName] $distance]
  }
  close $channel
  set count [llength $targets]
  set mean [expr {$count > 0 ? $total / ($count - $missing > 0 ? $count - $missing : 1) : 0.0}]
  puts [format "Macro diodes: %d pins need one (%d macro inputs, %d cells that macros drive), %d without; distance to the pin mean %.1f um, worst %.1f um" \
    $count $macro_pins $loads $missing $mean $worst]
  if {$count == 0} {
    stage_error "macro diodes: no macro pin found"
  }
  if {$missing > 0} {
    stage_error "macro diodes: $missing pins without a diode (see $file)"
  }
}
