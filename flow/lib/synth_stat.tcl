# Cell counts of the synthesized netlist: total, flops, clock gates, macros and threshold flavour
source [file dirname [info script]]/setup.tcl

read_kit_lefs
read_libs
read_verilog $build_dir/1_synth.v
link_design -hier $block_name

# The flops of the reset synchronizers stay plain. The floorplan reads their instance paths from here.
set file [open $build_dir/1_synth.plain w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ reset_sync*"] {
  puts $file [get_full_name $cell]
}
close $file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set areas [dict create cells 0.0 flops 0.0 clock_gates 0.0 macros 0.0 LVT 0.0 RVT 0.0 SLVT 0.0]
proc add {name area} {
  upvar counts counts areas areas
  dict incr counts $name
  dict set areas $name [expr {[dict get $areas $name] + $area}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    add macros $area
    continue
  }
  add cells $area
  if {[regexp {^(DFF|SDF)} $name]} {
    add flops $area
  } elseif {[regexp {^ICG} $name]} {
    add clock_gates $area
  }
  switch -regexp -- $name {
    {_SL$} { add SLVT $area }
    {_L$} { add LVT $area }
    {_R$} { add RVT $area }
  }
}

set file [open $build_dir/synth_stat.txt w]
puts $file "$block_name after synthesis (standard cells; macros apart)"
puts $file [format "%-12s %8s %10s %7s" group cells area_um2 share]
foreach group {cells flops clock_gates LVT RVT SLVT macros} {
  set share [expr {$group eq "macros" ? "" : [format "%.1f%%" [expr {100.0 * [dict get $counts $group] / max(1, [dict get $counts cells])}]]}]
  puts $file [format "%-12s %8d %10.1f %7s" $group [dict get $counts $group] [dict get $areas $group] $share]
}
close $file
puts [exec cat $build_dir/synth_stat.txt]
