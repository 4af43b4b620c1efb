# Stage 3: repair, detailed placement and placed timing at SS
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/3_1_place_gp.odb
read_flow_constraints
source $flow_dir/$block_name/place.tcl
if {[file exists $flow_dir/$block_name/budgets.tcl]} {
  source $flow_dir/$block_name/budgets.tcl
}
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 3_place
