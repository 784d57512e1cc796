# Wire model per corner

# The base values are the platform's setRC.tcl. The factors bring the
# global-route estimate (estimate_parasitics -global_routing) in line with
# sign-off's extraction: OpenRCX with the kit's rules, cut resistances of
# 20 ohm (Via1 to Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2), and
# capacitance scaled by 1.12 at slow, 1.0 at typ and 0.88 at fast.
# scripts/correlate.tcl measured them on run r1 (7_1_global_route.odb
# against the extracted final layout, 73,214 signal nets); the record is
# runs/correlation-r1.rst.

# The sourcing scope may be a procedure, so the values live in a namespace.
namespace eval wire_model {
  # Platform layer values: resistance in kohm/um, capacitance in pF/um
  variable layers {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  }

  # Capacitance factors at the nominal extraction
  # Each factor is the least-squares fit of the extracted wire capacitance
  # of every signal net to its global-route length on each layer, divided by
  # the slow corner's 1.12. Per um of routed wire the extraction gives
  # 0.177, 0.196, 0.205 and 0.190 fF/um on Metal2 to Metal5 at nominal,
  # against 0.169, 0.183, 0.166 and 0.086 fF/um in the platform, so Metal5
  # is the largest error. Global routing lays 1.49 times the router's
  # Metal2 length, which brings the Metal2 factor below 1.
  variable capacitance_factors {
    Metal2 0.94
    Metal3 1.04
    Metal4 1.23
    Metal5 2.21
  }

  # Resistance factors, the same at every corner
  # The kit's rules give 0.44 ohm/um on Metal2 to Metal5 at the 0.20 um
  # minimum width, and the extracted resistors of all signal nets sum to
  # what that value and the cut resistances give for the routed wire and
  # vias (16.3 Mohm). The factor is 0.44 ohm/um over the platform's value, which
  # carried the via resistance in the wire.
  variable resistance_factors {
    Metal2 0.1736
    Metal3 0.2851
    Metal4 0.6968
    Metal5 0.6432
  }

  # Via resistances in kohm, sign-off's cut resistances
  # The platform's 2 ohm is a tenth of sign-off's value.
  variable vias {
    Via1 20.0E-3
    Via2 20.0E-3
    Via3 20.0E-3
    Via4 20.0E-3
    TopVia1 4.0E-3
    TopVia2 2.2E-3
  }

  # Wire values for placement estimates: resistance, factor, capacitance, factor
  # Per um of routed wire, vias included, the extraction gives 2.07 ohm/um
  # and 0.192 fF/um at nominal on the signal nets, against 2.07 ohm/um and
  # 0.173 fF/um in the platform, and 2.58 ohm/um and 0.195 fF/um on the
  # clock nets, against 2.49 ohm/um and 0.145 fF/um. The detour of routed
  # wire over the placement's Steiner length is not in these factors.
  variable signal {2.07259E-03 1.00 1.73072E-04 1.11}
  variable clock {2.48603E-03 1.04 1.44812E-04 1.34}

  # Capacitance scale of each corner, as in sign-off's extraction
  variable corners {slow 1.12 typ 1.00 fast 0.88}
}

# Set the wire model of every defined corner
proc set_wire_model {} {
  namespace upvar ::wire_model layers layers capacitance_factors capacitance_factors \
    resistance_factors resistance_factors vias vias signal signal clock clock corners corners
  set defined 0
  dict for {corner scale} $corners {
    if {[sta::find_scene $corner] in {NULL {}}} continue
    incr defined
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * [dict get $resistance_factors $layer]}] \
        -capacitance [expr {$capacitance * [dict get $capacitance_factors $layer] * $scale}]
    }
    dict for {via resistance} $vias {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    lassign $signal resistance resistance_factor capacitance capacitance_factor
    set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $resistance_factor}] \
      -capacitance [expr {$capacitance * $capacitance_factor * $scale}]
    lassign $clock resistance resistance_factor capacitance capacitance_factor
    set_wire_rc -corner $corner -clock -resistance [expr {$resistance * $resistance_factor}] \
      -capacitance [expr {$capacitance * $capacitance_factor * $scale}]
    puts "Wire model: corner $corner, capacitance scale $scale"
  }
  if {$defined == 0} {
    error "set_wire_model: none of the corners [dict keys $corners] is defined"
  }
}
