# Stage 3.1: port buffers and timing-driven global placement
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/2_floorplan.odb
read_flow_constraints
source $flow_dir/$block_name/place.tcl
if {[file exists $flow_dir/$block_name/budgets.tcl]} {
  source $flow_dir/$block_name/budgets.tcl
}

# Synthesis buffers are removed so that the placer sees the logic. Every port gets a buffer of its own.
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_place_gp
