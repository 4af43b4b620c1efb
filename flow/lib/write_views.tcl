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

# Clock arrival at the registers from the clock pin (the source latency is 0), per clock: the port
# budgets count from the mean, and the top's clock tree takes it from here.
set channel [open $build_dir/views/${block_name}_${corner}_clock.csv w]
puts $channel "# made by flow/lib/write_views.tcl: clock arrival at the registers of $block_name from its clock pin, routed, at $corner (ps)"
puts $channel "clock,corner,registers,min_ps,mean_ps,max_ps"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    utl::error FLW 7 "$clock reaches no register"
  }
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  puts $channel [format "%s,%s,%d,%.1f,%.1f,%.1f" $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[dict get $means $corner] * 1e12}] [tcl::mathfunc::max {*}$times]]
}
close $channel
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $build_dir/views/${block_name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block_name.lef
}
