# Parasitics and netlist of a routed stage's database, in a session of its own: extraction drops the
# router's patches, so the database itself is not written again. STAGE names the database (e.g. 5_eco).
source [file dirname [info script]]/setup.tcl

set stage $::env(STAGE)
load_stage $build_dir/$stage.odb
if {![design_is_routed]} {
  utl::error FLW 47 "$stage.odb is not routed"
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/$stage.v

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
