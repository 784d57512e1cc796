# Clock tree

source [file join [file dirname [info script]] load.tcl]
load_stage 5_3_clone
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Build the trees of trig_clk and ring_clk
# The root buffer sits at the clock pins on the west edge. The Liberty
# fanout limit of 8 binds the tree too, so leaves are clusters of at most 8
# sinks, and buffers are repeated along the strip. The builder balances the
# macro clock pins against the registers by its insertion delay.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -repair_clock_nets

# Legalize the tree buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree
# Latency is listed for the macro clock pins and for the registers, at
# both corners, so that their balance can be read from the log.
report_clock_skew -corner slow
report_clock_skew -corner fast
set file [open $reports/cts_latency.txt w]
dict for {clock pins} [::clock_arrival::latencies] {
  set macros {}
  set registers [dict create]
  dict for {pin corners} $pins {
    set cell [get_name [[$pin instance] cell]]
    dict for {corner seconds} $corners {
      if {[regexp {^RM_IHPSG13} $cell]} {
        lappend macros [list $corner [get_full_name $pin] [expr {$seconds * 1e9}]]
      } else {
        dict lappend registers $corner [expr {$seconds * 1e9}]
      }
    }
  }
  dict for {corner values} $registers {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach channel [list stdout $file] {
      puts $channel [format "Tree %s %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns" $clock $corner \
        [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
    }
  }
  foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} continue
    dict for {corner seconds} [dict get $arrivals $clock] {
      lappend macros [list $corner [get_full_name $pin] [expr {$seconds * 1e9}]]
    }
  }
  foreach entry [lsort -index 1 [lsort -unique $macros]] {
    foreach channel [list stdout $file] {
      puts $channel [format "Tree %s %s: macro pin %s, latency %.3f ns" $clock {*}$entry]
    }
  }
}
close $file

set slack [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
puts [format "Tree: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast, before the SDC is read again" $slack $hold]
puts "Tree: [sta::network_leaf_instance_count] instances"

save_stage 6_1_cts
