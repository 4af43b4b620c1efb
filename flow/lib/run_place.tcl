# Stage 3: scan chains, repair, detailed placement and placed timing at SS
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/checks.tcl

load_stage $build_dir/3_1_place_gp.odb
read_flow_constraints
source $flow_dir/$block_name/place.tcl
if {[file exists $flow_dir/$block_name/budgets.tcl]} {
  source $flow_dir/$block_name/budgets.tcl
}

# The chains follow the global placement, and their port buffers are legalized with the repair.
stitch_scan_chains $scan_chains $scan_band
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
check_scan_chains $scan_chains
estimate_parasitics -placement

write_stage 3_place
