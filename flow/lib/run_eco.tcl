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

# Cells that the round leaves alone stay where they are: only new and resized cells move.
set block [ord::get_db_block]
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

# The router can stop with DRT-1231 on a pin that has lost its last access point beside a new cell, on a
# net that the round did not touch (route-5: a scan enable pin beside new buffers, three times, with
# the neighbours' wires taken away and with new cells kept a site apart). The cell of that pin then
# moves to a place with two free sites on either side, its nets and those of the cells it left lose
# their wires, and the route runs again, at most three times. The router's message is read from the
# stage log, where the logger writes it before it stops.
proc pin_without_access {log_file} {
  if {![file readable $log_file]} {
    utl::error FLW 43 "the router stopped and its log $log_file cannot be read"
  }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    return ""
  }
  return [lindex $pins end]
}

proc move_apart {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 44 "no instance $inst_name to move"
  }
  set box [$inst getBBox]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] || [$other_box xMin] > [$box xMax]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  global_route -start_incremental
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  dpl::set_padding_inst $inst 2 2
  detailed_placement
  dpl::set_padding_inst $inst 0 0
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  utl::report "ECO: $inst_name moved from [$box xMin] [$box yMin] to [$inst getLocation]"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::report "ECO: [dict size $nets] nets of $inst_name and its former neighbours routed again"
}

if {$changed} {
  set iterations [expr {[info exists route_iterations] ? [list -droute_end_iter $route_iterations] : {}}]
  set log_file $build_dir/logs/5_eco.log
  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1 {*}$iterations} message]} break
    set pin [pin_without_access $log_file]
    if {$pin eq "" || $try > 3} {
      error $message
    }
    utl::warn FLW 45 "detailed route stopped on $pin without access point, try $try"
    move_apart [file dirname $pin]
  }
}
if {![design_is_routed]} {
  utl::error FLW 42 "nets are left unrouted after the ECO"
}
write_stage 5_eco
