# One repair round on a saved stage (ECO_STAGE), written back as ECO_STAGE with _eco appended
source [file dirname [info script]]/setup.tcl

set stage $::env(ECO_STAGE)
load_stage $build_dir/$stage.odb
read_flow_constraints
if {[string match 4_* $stage] || [string match 5_* $stage]} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_flow_constraints
}
source $flow_dir/$block_name/place.tcl
estimate_parasitics -placement

# Cells that the round leaves alone stay where they are: only new and resized cells move.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}

source $flow_dir/$block_name/eco.tcl

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_stage ${stage}_eco
