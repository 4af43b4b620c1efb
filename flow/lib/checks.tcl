# Checks that stop the flow: macro placement, supply pins, constraints

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    utl::warn FLW 10 $fault
  }
  if {[llength $faults]} {
    utl::error FLW 11 "[llength $faults] illegal macro placements"
  }
  utl::report "Macro check: [expr {[llength $boxes] / 2}] macros legal"
}

proc check_supply_pins {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr faults
        if {$faults <= 20} {
          utl::warn FLW 12 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$faults} {
    utl::error FLW 13 "$faults supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {![check_power_grid -net [$net getName] -floorplanning]} {
        utl::error FLW 14 "[$net getName] fails check_power_grid"
      }
    }
  }
  utl::report "Supply check: every supply pin is connected"
}

# An SDC is read with get_* commands that stop on a name that matches nothing.
proc read_strict_sdc {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [format {
      set found [::loose_%1$s {*}$args]
      if {![llength $found]} {
        utl::error FLW 15 "%1$s [join $args] matches nothing"
      }
      return $found
    } $command]
  }
  set code [catch {read_sdc $file} result options]
  foreach command $commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  return -options $options $result
}

# Every endpoint is timed for setup and hold, and every input has a delay, unless a set_max_delay bounds
# the paths through it. An endpoint that no path reaches (an unstitched scan pin, a scan input under case
# analysis) is listed. So is a register behind a clock gate that the scan enable holds open, because
# OpenSTA passes no clock edge through such a gate.
proc behind_clock_gate {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return 0
  }
  set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

proc check_constrained {mode} {
  set faults 0
  set unreached 0
  set gated 0
  foreach error [sta::check_timing_cmd 1 1 1 1 0 1 1] {
    set message [string trim [lindex $error 0]]
    set objects [lrange $error 1 end]
    if {[string match "*missing set_input_delay*" $message]} {
      foreach name $objects {
        if {![llength [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]]} {
          utl::warn FLW 16 "$mode: input $name has no delay and no bound"
          incr faults
        }
      }
    } else {
      utl::warn FLW 19 "$mode: $message [join [lrange $objects 0 9] ", "]"
      incr faults
    }
  }
  foreach pin [sta::endpoints] {
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && $slack < 1e20} continue
      if {![llength [find_timing_paths -to $pin -unconstrained -path_delay $side -group_path_count 1]]} {
        incr unreached
      } elseif {[behind_clock_gate $pin]} {
        incr gated
      } else {
        if {$faults < 20} {
          utl::warn FLW 18 "$mode: endpoint [get_full_name $pin] is not timed for [expr {$side eq "max" ? "setup" : "hold"}]"
        }
        incr faults
      }
    }
  }
  utl::report "Constraint check: $mode has $unreached endpoint checks that no path reaches and $gated behind clock gates held open"
  if {$faults} {
    utl::error FLW 17 "$faults constraint faults in $mode"
  }
  utl::report "Constraint check: $mode is clean"
}

# Each chain runs from its scan input, through buffers and the SI and QN of its flops, to its scan output.
# Hold buffers on a flop's output may lead to logic as well, so a branch of buffers is followed only
# if it reaches a scan input or the scan output.
proc chain_step {net scan_out depth} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $scan_out] >= 0} {
    return [list end $net]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    }
  }
  if {$depth > 12} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [chain_step [[$inst findITerm Y] getNet] $scan_out [expr {$depth + 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

proc check_scan_chains {chains} {
  set block [ord::get_db_block]
  set total 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set flops 0
    while 1 {
      set step [chain_step $net $scan_out 0]
      if {![llength $step]} {
        utl::error FLW 21 "chain from $scan_in ends at net [$net getName] after $flops flops, short of $scan_out"
      }
      lassign $step kind net
      if {$kind eq "end"} break
      incr flops
      if {$flops > 100000} {
        utl::error FLW 20 "chain from $scan_in loops"
      }
    }
    utl::report "Scan check: $scan_in to $scan_out passes $flops flops"
    incr total $flops
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$total != $scan_flops} {
    utl::error FLW 22 "the chains pass $total of the $scan_flops scan flops"
  }
}
