# Abstract LEF and the timing view of one corner (CORNERS holds exactly one)
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/3_place.odb
set corner $::env(CORNERS)
set ::writing_views 1
read_constraints
estimate_parasitics -placement
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
file mkdir $build_dir/views
set view $build_dir/views/${block_name}_$corner.lib
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $view

# Before the tree is built, the arcs count from an ideal register clock, but write_timing_model still
# gives the clock pin the delay of the unbuffered clock net as its clock tree path. A top with ideal
# clocks then takes that delay off every output arc, so the path is written as zero until the tree exists.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  set count [regsub -all $pattern $text {\10.00000\20.00000} text]
  if {$count != 2} {
    utl::error FLW 5 "found $count clock tree paths in $view, not the two of the clock pin"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block_name.lef
}
