# Corner checks after placement

# Stop unless the session has loaded the corner
proc require_corner {name} {
  set loaded [flow_corners]
  if {$name ni $loaded} {
    stage_error "corner $name is not loaded (corners: $loaded); set FLOW_CORNERS to slow typ fast"
  }
}

# Report the clock pin slew at one corner against a limit in ns
# Sign-off judges clock slew at the typical corner, which the Liberty
# limits of the slow corner do not cover. The pins are the register and
# macro clock pins; the worst ten are listed.
proc report_clock_pin_slew {corner limit} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    set worst 0.0
    foreach {-> value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      set worst [expr {max($worst, $value)}]
    }
    lappend slews [list [get_full_name $pin] $worst]
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 1] > $limit} {
      incr over
    }
  }
  puts [format "Clock slew %s: %d clock pins, worst %.3f ns, %d over %.3f ns" \
    $corner [llength $slews] [lindex $slews 0 1] $over $limit]
  foreach entry [lrange $slews 0 9] {
    puts [format "Clock slew %s: %.3f ns at %s" $corner [lindex $entry 1] [lindex $entry 0]]
  }
  return $over
}
