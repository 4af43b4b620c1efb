# Stage 6: filler cells, the final database, DEF and netlist, then extraction. FINAL_FROM names the
# routed stage that it starts from (5_eco, or 5_touch where the level has a touch-up round).
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/checks.tcl

load_stage $build_dir/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_eco"}].odb
source $flow_dir/$block_name/place.tcl
check_scan_chains $scan_chains

# Every row is filled, so that each n-well reaches a tap. The filler placer matches the threshold
# implant of each gap, so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
