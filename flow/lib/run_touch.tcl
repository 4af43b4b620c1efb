# Stage 5.3: touch-up round on the repaired, routed database, judged on its own extracted parasitics
# (STAGE=5_eco flow/lib/extract.tcl writes them). The round before it may route every net again
# (flow/lib/run_eco.tcl), which moves slews that it repaired on the older wires: in eco-2, one pin came
# out at 322 ps against 320 after such a reroute. This round repairs what the routed wires show, with
# the edits in flow/BLOCK/touch.tcl, and routes again only the nets that it changed.
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/5_eco.odb
set ::clock_tree_built 1
read_flow_constraints
foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}] {
  read_spef -corner $corner $build_dir/5_eco.spef
}
source $flow_dir/$block_name/place.tcl
source $flow_dir/$block_name/clock.tcl
source $flow_dir/$block_name/route.tcl
set block [ord::get_db_block]
utl::report "Touch-up: before the round [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max
report_worst_slack -min

# A net is known by its pins and their places, so that the round can tell which ones it changed.
proc touch_prints {block} {
  set prints {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set prints [$net getName] [lsort $pins]
  }
  return $prints
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set prints [touch_prints $block]

global_route -start_incremental
source $flow_dir/$block_name/touch.tcl

# Only new and resized cells move: the others are locked while the new ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
dict for {name pins} [touch_prints $block] {
  if {[dict exists $prints $name] && [dict get $prints $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::report "Touch-up: $changed nets changed"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_touch_congestion.rpt
if {$changed} {
  set iterations [expr {[info exists route_iterations] ? [list -droute_end_iter $route_iterations] : {}}]
  detailed_route -output_drc $build_dir/reports/5_touch_drc.rpt -verbose 1 {*}$iterations
  # The router ends after its last pass whether or not it is clean.
  set channel [open $build_dir/reports/5_touch_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers} {
    utl::error FLW 48 "detailed route left $markers violations (reports/5_touch_drc.rpt)"
  }
}
if {![design_is_routed]} {
  utl::error FLW 49 "nets are left unrouted after the touch-up round"
}
write_stage 5_touch
