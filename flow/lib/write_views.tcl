# Abstract LEF and the timing view of one corner (CORNERS holds exactly one) from the routed database
source [file dirname [info script]]/setup.tcl

# With several corners in one session, every view gets the slow clock-to-output.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 6 "views are written one corner a session, not for $corner"
}
load_stage $build_dir/6_final.odb
read_spef -corner $corner $build_dir/6_final.spef
set ::clock_tree_built 1
set ::writing_views 1
read_constraints
set_propagated_clock [all_clocks]
# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
file mkdir $build_dir/views
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $build_dir/views/${block_name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block_name.lef
}
