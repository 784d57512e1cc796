#!/usr/bin/env tclsh
# Wire model correlation record

# Usage: tclsh scripts/correlate_table.tcl DATA_DIR SIGNOFF_TIMING_DIR OUTPUT.rst
# DATA_DIR holds the tables of the three scripts/correlate.tcl sessions
# (signoff, estimate with model platform, estimate with model flow).

lassign $argv data_dir timing_dir output
if {$output eq ""} {
  puts stderr "usage: correlate_table.tcl DATA_DIR SIGNOFF_TIMING_DIR OUTPUT.rst"
  exit 1
}
set sides {signoff estimate_platform estimate_flow}
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set fit_layers {Metal2 Metal3 Metal4 Metal5}
set platform_capacitance {Metal2 0.169121 Metal3 0.182832 Metal4 0.166454 Metal5 0.0857431}
set platform_resistance {Metal2 2.53519 Metal3 1.54329 Metal4 0.631424 Metal5 0.684051}
set platform_signal {2.07259 0.173072}
set platform_clock {2.48603 0.144812}

# Read a tab-separated table keyed by its first column
proc read_table {file} {
  if {![file exists $file]} {
    puts stderr "correlate_table: $file is missing"
    exit 1
  }
  set table [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $table
}

# Count the violators in a sign-off report
# Sign-off writes the worst pin, then every violator, so the first is
# counted once.
proc report_violators {file} {
  set channel [open $file]
  set names {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} [read $channel]] {
    if {$pin ni $names} {
      lappend names $pin
    }
  }
  close $channel
  return $names
}

# Solve a small linear system by Gaussian elimination
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set index $column} {$index < $size} {incr index} {
        lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

# Fit y = sum of factor times x over the rows, by least squares
proc fit {rows} {
  set size [llength [lindex $rows 0 0]]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach row $rows {
    lassign $row x y
    for {set i 0} {$i < $size} {incr i} {
      lset vector $i [expr {[lindex $vector $i] + [lindex $x $i] * $y}]
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $x $i] * [lindex $x $j]}]
      }
    }
  }
  return [solve $matrix $vector]
}

# Write a reStructuredText table
proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    set index 0
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $index] $cell]
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

# Quote a net or pin name for a table cell
proc literal {name} {
  return "``[string map {\\ {}} $name]``"
}

puts "correlate_table: reading $data_dir"
foreach side $sides {
  set summary($side) [read_table $data_dir/$side.summary.tsv]
  set paths($side) [read_table $data_dir/$side.paths.tsv]
  set nets($side) [read_table $data_dir/$side.nets.tsv]
}
set endpoints [read_table $data_dir/endpoints.tsv]
set macro_nets [read_table $data_dir/macro_nets.tsv]
set path_nets [read_table $data_dir/path_nets.tsv]

# Join the whole-design tables of sign-off and the platform estimate
puts "correlate_table: fitting the layer factors"
set routed [read_table $data_dir/signoff.all_nets.tsv]
set estimated [read_table $data_dir/estimate_platform.all_nets.tsv]
foreach layer [concat $routing_layers $cut_layers] {
  set total(routed,$layer) 0.0
  set total(global,$layer) 0.0
}
foreach kind {signal clock} {
  set sum($kind,length) 0.0
  set sum($kind,cap) 0.0
  set sum($kind,ohms) 0.0
  set sum($kind,nets) 0
}
set total(extracted) 0.0
set total(estimated) 0.0
set total(ohms) 0.0
set routed_rows {}
set global_rows {}
set joined 0
dict for {name row} $routed {
  if {![dict exists $estimated $name]} continue
  set other [dict get $estimated $name]
  set cap [lindex $row 0]
  if {$cap eq "nan" || [lindex $other 0] eq "nan"} continue
  incr joined
  set total(extracted) [expr {$total(extracted) + $cap}]
  set total(estimated) [expr {$total(estimated) + [lindex $other 0]}]
  set index 1
  foreach layer [concat $routing_layers $cut_layers] {
    set total(routed,$layer) [expr {$total(routed,$layer) + [lindex $row $index]}]
    set total(global,$layer) [expr {$total(global,$layer) + [lindex $other $index]}]
    incr index
  }
  set lengths {}
  set weighted {}
  foreach layer $fit_layers {
    set index [expr {1 + [lsearch $routing_layers $layer]}]
    lappend lengths [lindex $row $index]
    lappend weighted [expr {[lindex $other $index] * [dict get $platform_capacitance $layer]}]
  }
  lappend routed_rows [list $lengths $cap]
  lappend global_rows [list $weighted $cap]
  if {[lindex $row end] ne "nan"} {
    set total(ohms) [expr {$total(ohms) + [lindex $row end]}]
  }
  set kind [expr {[lindex $row end-1] ? "clock" : "signal"}]
  set length [tcl::mathop::+ {*}[lrange $row 1 7]]
  if {[lindex $row end] ne "nan" && $length > 0} {
    incr sum($kind,nets)
    set sum($kind,length) [expr {$sum($kind,length) + $length}]
    set sum($kind,cap) [expr {$sum($kind,cap) + $cap}]
    set sum($kind,ohms) [expr {$sum($kind,ohms) + [lindex $row end]}]
  }
}
set per_um [fit $routed_rows]

# Sum the resistance that the kit's values give for the routed wire
# The rules give 0.44 ohm/um on Metal2 to Metal5 at minimum width; every
# cut from Via1 to Via4 is 20 ohm.
set kit_ohms 0.0
foreach layer $fit_layers {
  set kit_ohms [expr {$kit_ohms + 0.44 * $total(routed,$layer)}]
}
foreach layer {Via1 Via2 Via3 Via4} {
  set kit_ohms [expr {$kit_ohms + 20.0 * $total(routed,$layer)}]
}
set metal4_low [expr {round(100.0 * (1.0 - [dict get $platform_capacitance Metal4] / [lindex $per_um 2]))}]
set factors [fit $global_rows]
puts "correlate_table: $joined nets, extracted fF/um $per_um, factors $factors"

# Compare the fitted estimate with the extraction by net size
set bins {0 20 50 150 1e9}
set bin_rows {}
for {set index 0} {$index < [llength $bins] - 1} {incr index} {
  set low [lindex $bins $index]
  set high [lindex $bins $index+1]
  set count 0
  set extracted 0.0
  set platform 0.0
  set fitted 0.0
  foreach row $global_rows {
    lassign $row weighted cap
    if {$cap < $low || $cap >= $high} continue
    incr count
    set extracted [expr {$extracted + $cap}]
    set platform [expr {$platform + [tcl::mathop::+ {*}$weighted]}]
    set fitted [expr {$fitted + [tcl::mathop::+ {*}[lmap w $weighted f $factors { expr {$w * $f} }]]}]
  }
  set label [expr {$high > 1e8 ? "$low fF and more" : "$low to $high fF"}]
  lappend bin_rows [list $label $count [format %.0f $extracted] [format %.2f [expr {$platform / $extracted}]] \
    [format %.2f [expr {$fitted / $extracted}]]]
}

# Build the layer table
set layer_rows {}
set index 0
foreach layer $fit_layers {
  set platform [dict get $platform_capacitance $layer]
  set extracted [lindex $per_um $index]
  set factor [lindex $factors $index]
  lappend layer_rows [list $layer [format %.0f $total(routed,$layer)] [format %.0f $total(global,$layer)] \
    [format %.2f [expr {$total(routed,$layer) / $total(global,$layer)}]] \
    [format %.3f $platform] [format %.3f $extracted] [format %.2f [expr {$extracted / $platform}]] \
    [format %.2f $factor] [format %.2f [expr {$factor / 1.12}]] [format %.2f [expr {$factor / 1.12 * 0.88}]]]
  incr index
}
set via_rows {}
foreach layer {Via1 Via2 Via3 Via4} {
  lappend via_rows [list $layer [format %.0f $total(routed,$layer)] [format %.0f $total(global,$layer)] \
    [format %.2f [expr {$total(routed,$layer) / $total(global,$layer)}]]]
}

# Build the per-um wire table for placement estimates
set wire_rows {}
foreach kind {signal clock} platform [list $platform_signal $platform_clock] {
  lassign $platform ohms cap
  set measured_ohms [expr {$sum($kind,ohms) / $sum($kind,length)}]
  set measured_cap [expr {$sum($kind,cap) / $sum($kind,length) / 1.12}]
  lappend wire_rows [list $kind $sum($kind,nets) [format %.0f $sum($kind,length)] \
    [format %.2f $measured_ohms] [format %.2f $ohms] [format %.2f [expr {$measured_ohms / $ohms}]] \
    [format %.3f $measured_cap] [format %.3f $cap] [format %.2f [expr {$measured_cap / $cap}]]]
}

# Build the summary table
set report_slew [report_violators $timing_dir/max_slew.rpt]
set report_cap [report_violators $timing_dir/max_capacitance.rpt]
set labels {signoff "sign-off SPEF, this script" estimate_platform "global route, platform setRC.tcl" estimate_flow "global route, flow/wire_model.tcl"}
set summary_rows {}
foreach side $sides {
  set row [list [dict get $labels $side]]
  foreach key {setup_wns_slow setup_tns_slow hold_wns_fast max_slew_slow max_capacitance_slow max_slew_fast max_capacitance_fast} {
    lappend row [lindex [dict get $summary($side) $key] 0]
  }
  lappend summary_rows $row
}

# Check this script's sign-off session against sign-off's reports
set same_slew 0
foreach name [lrange [dict get $summary(signoff) max_slew_slow] 1 end] {
  if {$name in $report_slew} {
    incr same_slew
  }
}
set same_cap 0
foreach name [lrange [dict get $summary(signoff) max_capacitance_slow] 1 end] {
  if {$name in $report_cap} {
    incr same_cap
  }
}

# Build the violator tables
set violator_rows {}
foreach check {max_slew max_capacitance} {
  set reference [lrange [dict get $summary(signoff) ${check}_slow] 1 end]
  foreach side {estimate_platform estimate_flow} {
    set found [lrange [dict get $summary($side) ${check}_slow] 1 end]
    set common 0
    foreach name $found {
      if {$name in $reference} {
        incr common
      }
    }
    set common_top 0
    foreach name [lrange $reference 0 9] {
      if {$name in $found} {
        incr common_top
      }
    }
    lappend violator_rows [list $check [dict get $labels $side] [llength $found] [llength $reference] $common \
      [expr {[llength $found] - $common}] [expr {[llength $reference] - $common}] "$common_top of 10"]
  }
}
set top_rows {}
foreach check {max_slew max_capacitance} {
  set reference [lrange [dict get $summary(signoff) ${check}_slow] 1 end]
  set platform [lrange [dict get $summary(estimate_platform) ${check}_slow] 1 end]
  set flow [lrange [dict get $summary(estimate_flow) ${check}_slow] 1 end]
  foreach name [lrange $reference 0 9] {
    lappend top_rows [list $check [literal $name] [expr {$name in $platform ? "yes" : "no"}] \
      [expr {$name in $flow ? "yes" : "no"}]]
  }
}

# Build the endpoint table
set endpoint_rows {}
dict for {pin info} $endpoints {
  set row [list [literal $pin]]
  foreach side $sides {
    lassign [dict get $paths($side) $pin] arrival slack
    lappend row $arrival $slack
  }
  lappend endpoint_rows $row
}

# Build the net tables
proc net_row {name} {
  global sides nets
  set row [list [literal $name]]
  set fields {}
  foreach side $sides {
    set values [dict get $nets($side) $name]
    if {[lindex $values 0] eq "missing"} {
      return {}
    }
    dict set fields $side $values
  }
  set values [dict get $fields signoff]
  lappend row [lindex $values 0]
  foreach side $sides {
    lappend row [lindex [dict get $fields $side] 3]
  }
  foreach side $sides {
    lappend row [lindex [dict get $fields $side] 4]
  }
  foreach side {signoff estimate_platform} {
    set lengths [lrange [dict get $fields $side] 8 14]
    lappend row [format %.0f [tcl::mathop::+ {*}$lengths]]
  }
  foreach side $sides {
    lappend row [lindex [dict get $fields $side] 1]
  }
  return $row
}
set path_rows {}
set seen {}
dict for {pin info} $endpoints {
  foreach name [lrange [dict get $paths(signoff) $pin] 3 end] {
    if {$name in $seen} continue
    lappend seen $name
    set row [net_row $name]
    if {[llength $row]} {
      lappend path_rows $row
    }
  }
}
set macro_rows {}
dict for {name cap} $macro_nets {
  set row [net_row $name]
  if {[llength $row]} {
    lappend macro_rows $row
  }
}

# Sum the path nets
proc net_totals {rows} {
  set sums [lrepeat 6 0.0]
  foreach row $rows {
    for {set index 0} {$index < 6} {incr index} {
      lset sums $index [expr {[lindex $sums $index] + [lindex $row [expr {$index + 2}]]}]
    }
  }
  return $sums
}
set path_sums [net_totals $path_rows]
set macro_sums [net_totals $macro_rows]

# Compare the model's endpoint slack with sign-off's by block
set group_rows {}
foreach prefix {u_event_ctrl u_pair_search} {
  set gaps {}
  dict for {pin info} $endpoints {
    if {![string match $prefix/* $pin]} continue
    lappend gaps [expr {[lindex [dict get $paths(estimate_flow) $pin] 1] - [lindex [dict get $paths(signoff) $pin] 1]}]
  }
  set gaps [lsort -real $gaps]
  set low [expr {min(abs([lindex $gaps 0]), abs([lindex $gaps end]))}]
  set high [expr {max(abs([lindex $gaps 0]), abs([lindex $gaps end]))}]
  set group($prefix) [list [llength $gaps] [format %.3f $low] [format %.3f $high]]
}

# Sum the large nets of the pair-search paths
set large_signoff 0.0
set large_model 0.0
foreach row $path_rows {
  if {![string match ``u_pair_search/* [lindex $row 0]] || [lindex $row 2] < 100} continue
  set large_signoff [expr {$large_signoff + [lindex $row 2]}]
  set large_model [expr {$large_model + [lindex $row 4]}]
}

# Write the record
set signoff_wns [lindex [dict get $summary(signoff) setup_wns_slow] 0]
set platform_wns [lindex [dict get $summary(estimate_platform) setup_wns_slow] 0]
set flow_wns [lindex [dict get $summary(estimate_flow) setup_wns_slow] 0]
set net_header {net loads {wire fF sign-off} {wire fF platform} {wire fF model} {total fF sign-off} {total fF platform} {total fF model} {routed um} {global um} {slew ns sign-off} {slew ns platform} {slew ns model}}
set text [subst {Wire model correlation of run r1
================================

The flow's global-route estimate of run r1 gave a setup WNS of -0.612 ns at
slow_1p08V_125C, and sign-off gave -1.390 ns on the extracted final layout,
with about 430 slew, capacitance and fanout violations that the estimate
did not show. This record compares the two net by net and derives the wire
model per corner in ``flow/wire_model.tcl``, which removes most of the gap.

The tables were generated by ``scripts/correlate_table.tcl`` from the
tables that ``scripts/correlate.tcl`` wrote in three sessions of at most
3 threads, on the databases of run r1:

- ``CORRELATE_SIDE=signoff``: ``final.odb`` of the sign-off run with the
  slow and fast SPEF of sign-off, the func mode SDC and propagated clocks,
  as sign-off times it. It picks the 20 worst setup endpoints from
  sign-off's ``sta.tsv`` and the 20 nets on an SRAM pin with the most
  extracted wire capacitance.
- ``CORRELATE_SIDE=estimate CORRELATE_MODEL=platform``:
  ``7_1_global_route.odb`` with ``read_libraries``, ``read_db`` and
  ``read_constraints`` of ``flow/load.tcl`` (flow mode SDC and the
  platform's ``setRC.tcl``), propagated clocks and
  ``estimate_parasitics -global_routing``.
- ``CORRELATE_SIDE=estimate CORRELATE_MODEL=flow``: the same, with
  ``set_wire_model`` from ``flow/wire_model.tcl`` after
  ``read_constraints``.

You can repeat it with::

    export FLOW_BUILD=<scratch folder> MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
    export DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"
    export CORRELATE_OUT=<data folder> CORRELATE_FLOW_BUILD=<folder with 7_1_global_route.odb of r1>
    CORRELATE_SIDE=signoff openroad -threads 3 -exit scripts/correlate.tcl
    CORRELATE_SIDE=estimate CORRELATE_MODEL=platform openroad -threads 3 -exit scripts/correlate.tcl
    CORRELATE_SIDE=estimate CORRELATE_MODEL=flow openroad -threads 3 -exit scripts/correlate.tcl
    tclsh scripts/correlate_table.tcl <data folder> build/signoff/blackcap_rms/timing/func/slow_1p08V_125C runs/correlation-r1.rst

The session of this script reads sign-off's SPEF and SDC in the same order
as sign-off and gives a WNS of $signoff_wns ns, against sign-off's -1.390 ns.
Its slew and capacitance violators at slow are $same_slew and $same_cap of the
[llength $report_slew] and [llength $report_cap] pins in sign-off's own reports.

Cause
-----

Capacitance per um is the main cause. A least-squares fit of the
extracted wire capacitance of $joined signal nets to their routed length on
each layer gives the values below (slow, with sign-off's 1.12 scale). The
platform's Metal5 value is less than half of the extraction, and its
Metal4 value is $metal4_low% low. Over the whole design the extraction holds
[format %.0f [expr {$total(extracted) / 1000}]] pF of wire capacitance and the platform estimate
[format %.0f [expr {$total(estimated) / 1000}]] pF.

Length is not a cause on Metal3 to Metal5, where the router's wire is within
6% of the global route's. Global routing lays 1.49 times the router's
Metal2 length, mostly pin access, which partly cancels the low Metal2
capacitance per um.

Resistance moves the estimate less than capacitance. The kit's rules give
0.44 ohm/um on Metal2 to Metal5, against 0.63 to 2.54 ohm/um in the
platform, and sign-off uses 20 ohm per via, against 2 ohm in the platform.
The extracted resistors of these nets sum to [format %.1f [expr {$total(ohms) / 1e6}]] Mohm, and 0.44 ohm/um
with 20 ohm per via over the routed wire and vias gives
[format %.1f [expr {$kit_ohms / 1e6}]] Mohm, so the vias carry most of the resistance.

[rst_table {layer {routed um} {global um} {routed / global} {platform fF/um} {extracted fF/um} {extracted / platform} {factor slow} {factor typ} {factor fast}} $layer_rows]

The factor columns are the fit of the extracted wire capacitance to the
platform's capacitance times the global-route length on each layer. They
are the capacitance factors of ``flow/wire_model.tcl``, divided by 1.12 for
typ and scaled by 0.88 for fast as sign-off scales its extraction.

[rst_table {cut {routed vias} {global vias} {routed / global}} $via_rows]

The fitted factors track the extraction on the nets that set timing and
overestimate short nets by a few fF, because pin access on Metal2 is
counted at the global route's length:

[rst_table {{extracted wire cap} nets {extracted fF} {platform / extracted} {model / extracted}} $bin_rows]

For placement estimates (``set_wire_rc``) the extraction gives these values
per um of routed wire, vias included, capacitance at nominal:

[rst_table {nets count {routed um} {extracted ohm/um} {platform ohm/um} ratio {extracted fF/um} {platform fF/um} ratio} $wire_rows]

Before and after
----------------

Setup is at slow, hold at fast, in ns. Violator counts are pins.

[rst_table {parasitics {setup WNS} {setup TNS} {hold WNS fast} {slew slow} {cap slow} {slew fast} {cap fast}} $summary_rows]

The estimate sessions use the flow mode SDC of ``read_constraints``; the
sign-off session uses the func mode SDC. The paths below are trig_clk
paths, which both modes time alike.

Violators at slow against sign-off's lists:

[rst_table {check parasitics flagged {sign-off} common {only estimate} {only sign-off} {top 10 found}} $violator_rows]

Top 10 violators of sign-off and whether each estimate flags them:

[rst_table {check pin platform model} $top_rows]

The worst path to each of sign-off's 20 worst setup endpoints (arrival and
slack in ns):

[rst_table {endpoint {arrival sign-off} {slack sign-off} {arrival platform} {slack platform} {arrival model} {slack model}} $endpoint_rows]

Remaining differences
---------------------

With the model the global-route WNS is $flow_wns ns, against $signoff_wns ns in
this script's sign-off session and -1.390 ns in sign-off's report. The
[lindex $group(u_event_ctrl) 0] event-controller endpoints are [lindex $group(u_event_ctrl) 1] to [lindex $group(u_event_ctrl) 2] ns pessimistic
against sign-off's slack. The [lindex $group(u_pair_search) 0] pair-search endpoints stay [lindex $group(u_pair_search) 1] to [lindex $group(u_pair_search) 2] ns
optimistic: the pair-search nets of more than 100 fF on these paths hold
[format %.0f $large_signoff] fF at sign-off and [format %.0f $large_model] fF with the model
([format %.0f [expr {100.0 * (1.0 - $large_model / $large_signoff)}]]% low), while the design's nets above 150 fF come within
[format %.0f [expr {100.0 * abs(1.0 - [lindex $bin_rows end end])}]]%. One factor per layer does not follow that local difference.

The estimate now flags the ten worst capacitance violators of sign-off and
[lindex $violator_rows 1 4] of its [lindex $violator_rows 1 3] slew violators, but not the same set. Short nets are
overestimated (see the table by net size), which adds capacitance
violators that sign-off does not have, and some slew violators of sign-off
stay below the limit in the estimate (see the top 10 above).

Two other models were run on the same databases. Scaling the via
resistance by the routed over global via count (21.6 to 34.6 ohm) and the
wire resistance by the routed over global length gave a WNS of -1.750 ns
with ``scripts/correlate.tcl``; that model was dropped, and its tables are
not part of this record. The capacitance factors alone, with the
platform's wire and via resistance, gave -1.439 ns in a separate session,
so capacitance carries nearly all of the correction.

What was not checked
--------------------

- No session compared the typ corner with the typ SPEF. Its factors are
  the nominal fit, the same one that slow and fast scale. A session with
  ``FLOW_CORNERS="slow typ fast"`` set all three corners and gave the same
  slow WNS.
- At fast only the slew and capacitance counts and the hold WNS are
  compared; no fast path is compared net by net.
- The ``set_wire_rc`` values were not compared with a placement estimate.
- Fanout violators (249 pins at sign-off) depend on the netlist alone and
  were not compared.
- The estimate sessions time the flow mode and the sign-off session the
  func mode, so the TNS figures of the two sides also differ by mode.
- ``7_1_global_route.odb`` of run r1 was copied out of the flow folder
  before run r2 replaced it, and ``CORRELATE_FLOW_BUILD`` pointed the
  estimate sessions at the copy.

Net by net
----------

Nets of the sign-off paths above, each once, in path order. Capacitance is
at slow in fF, slew at the driver in ns, lengths in um (the routed wire of
the final layout and the global route of ``7_1_global_route.odb``). The
wire capacitance of these [llength $path_rows] nets sums to [format %.0f [lindex $path_sums 0]] fF at
sign-off, [format %.0f [lindex $path_sums 1]] fF with the platform values and
[format %.0f [lindex $path_sums 2]] fF with the model.

[rst_table $net_header $path_rows]

The 20 nets on SRAM pins with the most extracted wire capacitance. Their
wire capacitance sums to [format %.0f [lindex $macro_sums 0]] fF at sign-off,
[format %.0f [lindex $macro_sums 1]] fF with the platform values and
[format %.0f [lindex $macro_sums 2]] fF with the model.

[rst_table $net_header $macro_rows]
}]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "correlate_table: wrote $output"
