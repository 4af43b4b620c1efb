# Stage 5: detailed route, then extraction for the repair round that follows
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/5_1_grt.odb
source $flow_dir/$block_name/route.tcl
if {![grt::have_routes]} {
  utl::error FLW 40 "5_1_grt.odb holds no global route"
}
file mkdir $build_dir/reports

set iterations [expr {[info exists route_iterations] ? [list -droute_end_iter $route_iterations] : {}}]
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1 {*}$iterations
set violations [drt::detailed_route_num_drvs]
utl::report "Detailed route: $violations violations"
if {![design_is_routed]} {
  utl::error FLW 41 "nets are left unrouted"
}

# The database is written before extraction, which drops the router's patches.
write_stage 5_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
