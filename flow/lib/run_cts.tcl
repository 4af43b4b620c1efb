# Stage 4: clock tree, then port budgets against the built tree and timing repair at SS and FF
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/3_place.odb
read_flow_constraints
source $flow_dir/$block_name/place.tcl
source $flow_dir/$block_name/clock.tcl
estimate_parasitics -placement

clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew

write_stage 4_cts
