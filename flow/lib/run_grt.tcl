# Stage 5.1: global route, then slew, setup and hold repair on its parasitics
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
source $flow_dir/$block_name/place.tcl
source $flow_dir/$block_name/clock.tcl
source $flow_dir/$block_name/route.tcl
file mkdir $build_dir/reports

global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repaired nets are routed again incrementally, so the guides stay whole.
global_route -start_incremental
set slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 10}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_repair.rpt

write_stage 5_1_grt

# reports in the functional mode
read_constraints
estimate_parasitics -global_routing
sta::redirect_file_begin $build_dir/reports/5_1_grt_timing.rpt
puts "$block_name after global route and repair, parasitics from the global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
sta::redirect_file_end
