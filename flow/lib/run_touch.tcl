# Stage 5.3: touch-up round on the repaired, routed database, judged on its own extracted parasitics
# (STAGE=TOUCH_FROM flow/lib/extract.tcl writes them). TOUCH_FROM and TOUCH_TO name the database that
# the round reads and the one that it writes, so that a second round can follow the first. The round before it may route every net again
# (flow/lib/run_eco.tcl), which moves slews that it repaired on the older wires: in eco-2, one pin came
# out at 322 ps against 320 after such a reroute. This round repairs what the routed wires show, with
# the edits in flow/BLOCK/touch.tcl, and routes again only the nets that it changed.
source [file dirname [info script]]/setup.tcl

set touch_from $::env(TOUCH_FROM)
set touch_to $::env(TOUCH_TO)
load_stage $build_dir/$touch_from.odb
set ::clock_tree_built 1
read_flow_constraints
foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}] {
  read_spef -corner $corner $build_dir/$touch_from.spef
}
source $flow_dir/$block_name/place.tcl
source $flow_dir/$block_name/clock.tcl
source $flow_dir/$block_name/route.tcl
set block [ord::get_db_block]
set log_file $build_dir/logs/$touch_to.log
set log_offset [expr {[file exists $log_file] ? [file size $log_file] : 0}]

# The router can stop with DRT-1231 on a pin that the round did not touch: in a trial on eco-2's
# database, an egress FIFO flop's scan enable pin, after 10 changed nets. The stage then ends with the
# cell named in $build_dir/eco_avoid.txt, and flow/lib/eco_loop.sh runs it again in a new session, where
# every net on a cell so named is routed again too.
set avoid_file $build_dir/eco_avoid.txt
set avoided {}
if {[file exists $avoid_file]} {
  set channel [open $avoid_file]
  set avoided [split [string trim [read $channel]] \n]
  close $channel
}
set avoided_nets {}
foreach name $avoided {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 50 "$avoid_file names no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend avoided_nets $net
    }
  }
}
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
foreach net [lsort -unique $avoided_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::report "Touch-up: $changed nets changed, [llength [lsort -unique $avoided_nets]] of them on cells named in $avoid_file"
global_route -end_incremental -congestion_report_file $build_dir/reports/${touch_to}_congestion.rpt
if {$changed} {
  set iterations [expr {[info exists route_iterations] ? [list -droute_end_iter $route_iterations] : {}}]
  if {[catch {detailed_route -output_drc $build_dir/reports/${touch_to}_drc.rpt -verbose 1 {*}$iterations} message]} {
    # The logger writes the router's message to this session's part of the stage log before it stops.
    if {![file readable $log_file]} {
      utl::error FLW 51 "the router stopped and its log $log_file cannot be read"
    }
    set channel [open $log_file]
    seek $channel $log_offset
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins]} {
      set pin [lindex $pins end]
      set channel [open $avoid_file a]
      puts $channel [file dirname $pin]
      close $channel
      utl::error FLW 52 "detailed route stopped on $pin without access point; its cell is added to $avoid_file"
    }
    error $message
  }
  # The router ends after its last pass whether or not it is clean.
  set channel [open $build_dir/reports/${touch_to}_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers} {
    utl::error FLW 48 "detailed route left $markers violations (reports/${touch_to}_drc.rpt)"
  }
}
if {![design_is_routed]} {
  utl::error FLW 49 "nets are left unrouted after the touch-up round"
}
write_stage $touch_to
