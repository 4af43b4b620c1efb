# Stage 2: floorplan, scan flops, taps and power grid
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

load_netlist $build_dir/1_synth.v
read_constraints

# outline and macros
source $flow_dir/$block_name/floorplan.tcl

# scan flops
set file [open $build_dir/1_synth.plain]
set plain_paths [split [string trim [read $file]] \n]
close $file
swap_scan_flops scan_en $plain_paths

# taps
source $flow_dir/$block_name/taps.tcl

# power grid, then the pins between its straps
source $flow_dir/$block_name/pdn.tcl
source $flow_dir/$block_name/pins.tcl

source $flow_dir/lib/checks.tcl
check_macros
check_supply_pins
report_design_area
write_stage 2_floorplan
