# Checks of one mode on the globally placed database
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl

load_stage $build_dir/3_1_place_gp.odb
read_strict_sdc $sdc_file
check_constrained $mode
check_macros
check_supply_pins
