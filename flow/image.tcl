# Boxes of the placed layout for the picture

source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $build_dir/5_2_detail_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Write the die, macros, cells and pins in um
proc box_line {kind name box} {
  global dbu
  return [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set file [open $build_dir/placed_boxes.tsv w]
puts $file [box_line die die [$block getDieArea]]
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $file [box_line $kind [$inst getName] [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $file [box_line pin [$bterm getName] [$bterm getBBox]]
}
close $file
puts "Saved $build_dir/placed_boxes.tsv"
