# Global placement and scan stitching

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/stitch.tcl
load_stage 4_pdn
set block [ord::get_db_block]

set_routing_limits

# Keep logic out of the channel between two stacked macros
# Both macros of a stack face the channel with their pins. Their nets leave
# it only along Metal3 and Metal5 to the east or west, since Metal2 and
# Metal4 cannot cross the macros; cells placed in the channel filled those
# tracks and global routing overflowed over the macros (3,720 overflows).
# A soft blockage keeps the placer out and lets repair buffers in.
proc block_stack_channels {} {
  set block [ord::get_db_block]
  set macros [find_macros * *]
  set count 0
  foreach upper $macros {
    set upper_box [$upper getBBox]
    foreach lower $macros {
      if {$lower eq $upper} continue
      set lower_box [$lower getBBox]
      if {[$lower_box xMin] != [$upper_box xMin] || [$lower_box xMax] != [$upper_box xMax]} continue
      if {[$lower_box yMax] >= [$upper_box yMin]} continue
      set blockage [odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
      $blockage setSoft
      puts "Channel: soft blockage between [$lower getName] and [$upper getName]"
      incr count
    }
  }
  if {$count == 0} {
    puts "Channel: no stacked macros"
  }
}
block_stack_channels

# Find the pin channel of each stacked pair as {box upper lower}
proc stack_channels {} {
  set macros [find_macros * *]
  set channels {}
  foreach upper $macros {
    set upper_box [$upper getBBox]
    foreach lower $macros {
      if {$lower eq $upper} continue
      set lower_box [$lower getBBox]
      if {[$lower_box xMin] != [$upper_box xMin] || [$lower_box xMax] != [$upper_box xMax]} continue
      if {[$lower_box yMax] >= [$upper_box yMin]} continue
      lappend channels [list [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]] $upper $lower]
    }
  }
  return $channels
}

# Place each first-stage cell of a stacked macro in the channel at its pins
# The capture register of an output pin and the driver of an input pin are
# moved to the pins they serve. A net that also reaches the other stack or
# other logic gets a buffer per stack instead. The cells are fixed for the
# incremental placement and released for legalization.
proc place_channel_stages {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set span [expr {round(100 * $dbu)}]
  set nets [dict create]
  set stack_of [dict create]
  set channels [stack_channels]
  foreach channel $channels {
    lassign $channel box upper lower
    foreach macro [list $upper $lower] {
      dict set stack_of [$macro getName] $channel
      foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[string match *CLK [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend nets [$net getName] $iterm
      }
    }
  }
  set moved {}
  set buffers 0
  dict for {name macro_iterms} $nets {
    set net [$block findNet $name]
    set cells {}
    set other 0
    set tie 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_tie} [$master getName]]} { set tie 1 }
      if {[$master isBlock]} {
        if {![dict exists $stack_of [$inst getName]]} { incr other }
        continue
      }
      lappend cells $iterm
    }
    if {$tie || [llength $cells] == 0} continue
    set pin_stacks [dict create]
    foreach iterm $macro_iterms {
      dict lappend pin_stacks [lindex [dict get $stack_of [[$iterm getInst] getName]] 0] $iterm
    }
    set macro_drives [[lindex $macro_iterms 0] isOutputSignal]
    if {$macro_drives} {
      # Capture registers of a read port
      if {[llength $cells] > 2} continue
      set targets [lmap iterm $cells {$iterm getInst}]
    } elseif {[dict size $pin_stacks] == 1 && [llength $cells] == 1 && $other == 0} {
      # Driver of a pin group on one stack
      set targets [list [[lindex $cells 0] getInst]]
    } else {
      set targets {}
    }
    # Split each stack's pins into groups no wider than the span
    set groups {}
    dict for {key iterms} $pin_stacks {
      if {[llength $targets] > 0} {
        lappend groups $key $iterms
        continue
      }
      set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] 1] $iterm}]]
      set group {}
      set first_x [lindex $sorted 0 0]
      foreach entry $sorted {
        lassign $entry x iterm
        if {$x - $first_x > $span} {
          lappend groups $key $group
          set group {}
          set first_x $x
        }
        lappend group $iterm
      }
      lappend groups $key $group
    }
    foreach {key iterms} $groups {
      lassign [lindex $channels [lsearch -index 0 $channels $key]] box upper lower
      lassign $box x0 y0 x1 y1
      set sum 0
      set on_upper 0
      set on_lower 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum [expr {$sum + $x}]
        if {[$iterm getInst] eq $upper} { incr on_upper } else { incr on_lower }
      }
      set x [expr {round($sum / [llength $iterms])}]
      set x [expr {max($x0 + $halo, min($x, $x1 - $halo - 20 * $dbu))}]
      if {$on_lower == 0} {
        set y [expr {$y1 - $halo - 2 * $row}]
      } elseif {$on_upper == 0} {
        set y [expr {$y0 + $halo + $row}]
      } else {
        set y [expr {($y0 + $y1) / 2}]
      }
      if {[llength $targets] == 0} {
        # Buffer this group's pins from the shared net
        set buffer_name "stack_buffer_$buffers"
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
        set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $buffer_net
        }
        incr buffers
        set group_targets [list $buffer]
      } else {
        set group_targets $targets
      }
      foreach inst $group_targets {
        if {[lsearch -exact $moved $inst] >= 0} continue
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend moved $inst
      }
    }
  }
  puts "Channel: [llength $moved] first-stage cells placed at their pins, $buffers of them stack buffers"
  return $moved
}

# Place globally with the chains open
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Bring the first stage of each stacked macro pin into its channel
# STACK_FIRST_STAGES turns it on. Off by default: in the experiments of
# runs/stack-channel.rst it cleared every outer-macro pin violation, but
# global routing without repair overflowed 237 times against 99.
set channel_cells {}
if {$::env(STACK_FIRST_STAGES)} {
  set channel_cells [place_channel_stages]
}

# Stitch the chains by location, then place again around the fixed channel cells
stitch_scan_chains $::env(SCAN_CHAINS_TRIG) $::env(SCAN_CHAINS_RING) $build_dir/reports/scan_chains.txt
global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $channel_cells {
  $inst setPlacementStatus PLACED
}

# Legalize, so that CI can check the floorplan on this database
detailed_placement
check_placement -verbose

# Fail on an illegal macro, an unconnected supply, an unconstrained endpoint
# or an exception without a path
check_macros
check_supplies
estimate_parasitics -placement
check_constraints

save_stage 5_1_global_place
