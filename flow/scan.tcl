# Scan replacement, before the power grid

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/outline.tcl
load_stage 2_2_pins
set block [ord::get_db_block]

# Keep the synchronizer stages out of scan
set excluded [synchronizer_flops]
foreach inst $excluded {
  $inst setDoNotTouch 1
  puts "Scan: keeping [$inst getName] ([[$inst getMaster] getName]) out of the chains"
}

# Replace the other flip-flops by their scan twins
# scan_replace crashes on IHP once the power grid exists, so it runs here.
set_dft_config -clock_mixing no_mix
scan_replace
foreach inst $excluded {
  $inst setDoNotTouch 0
}

# Tie every scan enable to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^sg13g2_sdf} $name]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $name]} {
    lappend plain_flops $inst
  }
}

# Check that only the synchronizer stages stayed plain
foreach inst $plain_flops {
  if {[lsearch -exact $excluded $inst] < 0} {
    stage_error "flip-flop [$inst getName] was not replaced by a scan flip-flop"
  }
}
puts "Scan: $scan_flops scan flip-flops, [llength $plain_flops] synchronizer flip-flops kept plain"

save_stage 3_scan
