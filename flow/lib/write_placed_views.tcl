# Abstract LEF and one corner's timing view of the placed bank, for the top's early check in CI alone,
# and its stitched netlist for the scan shift check
source [file dirname [info script]]/setup.tcl

# These views come before the clock tree and the routing, so the top synthesizes and its constraints
# can be judged from a clean checkout in minutes. The routed views of write_views.tcl replace them
# for every timing figure.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 7 "views are written one corner a session, not for $corner"
}
load_stage $build_dir/3_place.odb
estimate_parasitics -placement
set ::writing_views 1
read_constraints
file mkdir $build_dir/views
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $build_dir/views/${block_name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block_name.lef
  write_verilog $build_dir/3_place.v
}
