# Signal pin order of the routed level: one line a pin, by edge and then along it
source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list [expr {$y - [$die yMin]}] S [expr {[$die yMax] - $y}] N \
      [expr {$x - [$die xMin]}] W [expr {[$die xMax] - $x}] E]
    set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    set along [expr {$edge in {N S} ? $x : $y}]
    lappend rows [list $edge [expr {$along / $dbu}] [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
      [$layer getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

file mkdir $build_dir/views
set file [open $build_dir/views/${block_name}_pins.csv w]
puts $file "edge,position_um,pin,direction,use,layer,x_um,y_um"
foreach row [lsort -real -index 1 [lsort -index 0 $rows]] {
  puts $file [join [lmap value $row {expr {[string is double -strict $value] ? [format %.3f $value] : $value}}] ,]
}
close $file
utl::report "Pin order: [llength $rows] pin shapes in $build_dir/views/${block_name}_pins.csv"
