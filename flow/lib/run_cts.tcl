# Stage 4: clock tree, then port budgets against the built tree and timing repair at SS and FF
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/clock.tcl

load_stage $build_dir/3_place.odb
read_flow_constraints
source $flow_dir/$block_name/place.tcl
source $flow_dir/$block_name/clock.tcl
estimate_parasitics -placement

# tree
if {[info exists clock_pin_buffer]} {
  buffer_clock_pins $clock_ports $clock_pin_buffer
}
if {[info exists gate_distance]} {
  recentre_clock_gates $gate_distance
}
set detached {}
if {[info exists macro_clock_masters]} {
  set detached [detach_macro_clocks $macro_clock_masters $macro_clock_pin]
}
clock_tree_synthesis {*}$cts_args
recentre_clock_buffers $recentre_distance
if {[llength $detached]} {
  attach_macro_clocks $detached BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L $macro_clock_levels
}
detailed_placement
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# leaf clusters kept local, then early port register leaves brought to the mean
if {[info exists leaf_radius]} {
  regroup_far_leaf_sinks $leaf_radius
  detailed_placement
  estimate_parasitics -placement
}
# A block with hardened blocks inside brings the registers that face them to their clock (its clock.tcl)
if {[info commands balance_block_clocks] ne ""} {
  balance_block_clocks
  read_flow_constraints
  estimate_parasitics -placement
}
if {[info exists port_window]} {
  delay_early_port_leaves $port_clock $port_window $port_delay_buffer 3
  read_flow_constraints
  estimate_parasitics -placement
}
if {[info exists gate_enable_slew]} {
  buffer_slow_gate_enables $gate_enable_slew $gate_enable_buffer
  detailed_placement
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
detailed_placement
check_placement -verbose
write_stage 4_cts

# reports in the functional mode
read_constraints
estimate_parasitics -placement
file mkdir $build_dir/reports
sta::redirect_file_begin $build_dir/reports/cts_clock.rpt
puts "$block_name after the tree and repair, parasitics estimated from placement"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "\nInsertion delay at the register clock pins (ps)"
clock_latency_report clk
report_clock_skew -digits 1
sta::redirect_file_end
