# Stage 5.2: repair round on the routed database with its extracted parasitics, from flow/BLOCK/eco.tcl
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}] {
  read_spef -corner $corner $build_dir/5_route.spef
}
source $flow_dir/$block_name/place.tcl
source $flow_dir/$block_name/clock.tcl
source $flow_dir/$block_name/route.tcl
report_worst_slack -max
report_worst_slack -min

# Each net is known by its pins and their places, so that the round can tell which ones it changed.
proc net_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set prints [$net getName] [lsort $pins]
  }
  return $prints
}

# The router can stop with DRT-1231 on a pin that has lost its last access point beside a new cell, on a
# net that the round did not touch (route-5 three times, and clean-2: scan enable pins of the egress
# FIFO beside new buffers). A detailed route run again in the same session after that stop left 1,274
# violations (clean-2), so the stage ends instead, with the cell named in $build_dir/eco_avoid.txt, and
# flow/lib/eco_loop.sh runs it again. In clean-2 that cell was a flop that the round had resized and
# moved by two sites. Each cell so named is kept as routed (dont touch) through the round, and gets a
# placement blockage 1.5 um to its sides and a row above and below it while the round places its
# cells, so that no new cell lands against it.
set block [ord::get_db_block]
set log_file $build_dir/logs/5_eco.log
set log_offset [expr {[file exists $log_file] ? [file size $log_file] : 0}]
set avoid_file $build_dir/eco_avoid.txt
set avoid_blockages {}
set avoid_insts {}
set avoided {}
if {[file exists $avoid_file]} {
  set channel [open $avoid_file]
  set avoided [split [string trim [read $channel]] \n]
  close $channel
  set dbu [$block getDefUnits]
  foreach name $avoided {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 44 "$avoid_file names no instance $name"
    }
    set box [$inst getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lappend avoid_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - round(1.5 * $dbu)}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + round(1.5 * $dbu)}] [expr {[$box yMax] + $row_height}]]
    $inst setDoNotTouch 1
    lappend avoid_insts $inst
    utl::report "ECO: $name kept as routed, and new cells kept away from it"
  }
}

# Cells that the round leaves alone stay where they are: only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}
set prints [net_prints]

global_route -start_incremental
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
# The blockages cover cells that were there before, so they go before the placement check.
foreach blockage $avoid_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $avoid_insts {
  $inst setDoNotTouch 0
}
check_placement -verbose

# Changed nets lose their wires and are routed again, globally and then in detail.
set changed 0
dict for {name pins} [net_prints] {
  if {[dict exists $prints $name] && [dict get $prints $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::report "ECO: $changed nets changed"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt

# The router's message is read from this session's part of the stage log, where the logger writes it
# before it stops.
proc pin_without_access {log_file offset} {
  if {![file readable $log_file]} {
    utl::error FLW 43 "the router stopped and its log $log_file cannot be read"
  }
  set channel [open $log_file]
  seek $channel $offset
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    return ""
  }
  return [lindex $pins end]
}

# Neither remedy above got the router past the pin in clean-2, while routing every net again on the
# kept guides did, so every try after a stop on a pin without access point also does that.
if {[llength $avoided]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::report "ECO: all $rerouted routed nets are routed again"
}

if {$changed} {
  set iterations [expr {[info exists route_iterations] ? [list -droute_end_iter $route_iterations] : {}}]
  if {[catch {detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1 {*}$iterations} message]} {
    set pin [pin_without_access $log_file $log_offset]
    if {$pin ne ""} {
      set channel [open $avoid_file a]
      puts $channel [file dirname $pin]
      close $channel
      utl::error FLW 45 "detailed route stopped on $pin without access point; its cell is added to $avoid_file"
    }
    error $message
  }
  # The router ends after its last pass whether or not it is clean.
  set channel [open $build_dir/reports/5_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers} {
    utl::error FLW 46 "detailed route left $markers violations (reports/5_eco_drc.rpt)"
  }
}
if {![design_is_routed]} {
  utl::error FLW 42 "nets are left unrouted after the ECO"
}
write_stage 5_eco
