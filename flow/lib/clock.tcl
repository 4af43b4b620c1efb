# Clock tree helpers: macro clock pins, leaf nets and latency figures

# The tree builder gives macro clock pins a tree of their own, which it balances coarsely against the
# registers' (an SRAM was clocked 150 ps before its flops). So the SRAM clock pins are taken off the
# clock net before the tree is built and hung on the register tree afterwards.
proc detach_macro_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached $iterm
    $iterm disconnect
  }
  utl::report "Clock pins of [llength $detached] macros taken off the clock net"
  return $detached
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}]
}

# The buffer that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf net of the free tree is one that a clock buffer drives, that reaches register clock pins, and
# whose path up to the clock port holds only buffers and inverters. A gated leaf would stop the SRAM.
proc free_clock_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        incr registers
      }
    }
    if {!$registers} continue
    set up $driver
    set free 0
    for {set depth 0} {$depth < 30} {incr depth} {
      set input_net [[[$up getInst] findITerm A] getNet]
      if {$input_net eq "NULL"} break
      if {[llength [$input_net getBTerms]]} {
        set free 1
        break
      }
      set up [net_driver $input_net]
      if {$up eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$up getInst] getMaster] getName]]} break
    }
    if {$free} {
      lappend leaves $net $driver
    }
  }
  return $leaves
}

# Each macro column gets a buffer at the middle of its pin face, whose input hangs on the free tree a
# given number of levels above the leaves, and each macro a buffer of its own beside its clock pin
# (25 fF on these SRAMs). The SRAMs are then clocked a little ahead of their registers, which suits
# their 50 ps input hold, while their setup has several hundred ps to spare.
proc attach_macro_clocks {iterms column_master macro_master levels} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set leaves [free_clock_leaf_nets]
  if {![llength $leaves]} {
    utl::error FLW 30 "no leaf net of the free clock tree found"
  }
  set columns {}
  foreach iterm $iterms {
    dict lappend columns [[$iterm getBBox] xMin] $iterm
  }
  set index 0
  dict for {x members} $columns {
    set low 1e12
    set high 0
    foreach iterm $members {
      set low [expr {min($low, [[$iterm getBBox] yMin])}]
      set high [expr {max($high, [[$iterm getBBox] yMax])}]
    }
    set middle [expr {($low + $high) / 2}]
    set macro_box [[[lindex $members 0] getInst] getBBox]
    set outward [expr {$x <= [$macro_box xMin] ? -1 : 1}]

    # tap: the nearest leaf buffer, then up the given number of levels
    set best ""
    set best_distance 0
    foreach {net driver} $leaves {
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $middle)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set tap [[[$best getInst] findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set up [net_driver $tap]
      if {$up eq "NULL"} break
      set next [[[$up getInst] findITerm A] getNet]
      if {[llength [$next getBTerms]]} break
      set tap $next
    }

    set column_net [odb::dbNet_create $block clknet_macro_column_$index]
    $column_net setSigType CLOCK
    place_clock_buffer $column_master clkbuf_macro_column_$index $tap $column_net \
      [expr {$x + $outward * round(3.0 * $dbu)}] $middle
    foreach iterm $members {
      set macro [$iterm getInst]
      set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
      set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
      $net setSigType CLOCK
      set pin [$iterm getBBox]
      place_clock_buffer $macro_master $name $column_net $net [expr {$x + $outward * round(1.0 * $dbu)}] [$pin yMin]
      $iterm connect $net
    }
    utl::report [format "Macro clock column %d: %d macros, fed from %s" $index [llength $members] [$tap getName]]
    incr index
  }
}

# The legalizer later finds the buffer a site near the given place.
proc place_clock_buffer {master name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Instances of the registers that the ports reach, as a dict of names
proc port_register_instances {} {
  set port_registers {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -from [all_inputs -no_clocks]] {
    if {![$end is_path_delay] && [$end is_check] && [$end target_clk_path] ne "NULL"} {
      dict set port_registers [file dirname [get_full_name [[$end target_clk_path] pin]]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set port_registers [file dirname [get_full_name $pin]] 1
  }
  return $port_registers
}

# Insertion delay at every corner of the session: register clock pins in groups, with the skew of each
proc clock_latency_report {clock} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    puts "$clock reaches no register"
    return
  }
  set port_registers [port_register_instances]
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set groups {}
  set macros [::clock_arrival::macros]
  dict for {pin corners} [dict get $latencies $clock] {
    set name [sta::get_full_name $pin]
    set instance [file dirname $name]
    set kind [expr {[[[$pin instance] cell] name] in $macros ? "macros" : "registers"}]
    dict for {corner time} $corners {
      dict lappend groups [list $corner $kind] [expr {$time * 1e12}]
      if {[dict exists $port_registers $instance] && $kind eq "registers"} {
        dict lappend groups [list $corner port_registers] [expr {$time * 1e12}]
        set half [expr {[lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1] > $middle ? "ports_north" : "ports_south"}]
        dict lappend groups [list $corner $half] [expr {$time * 1e12}]
      }
    }
  }
  puts [format "%-6s %-15s %6s %8s %8s %8s %8s" corner group pins min mean max spread]
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] [lindex $values 0] $mean \
      [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

# The tree builder moves a branch buffer that falls on a macro to the nearest free place, which can be
# the far side of an SRAM column from its loads (70 um of extra wire and 80 ps on one half of the free
# tree). Such a buffer is put back at the middle of its loads, for the legalizer to settle.
proc recentre_clock_buffers {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {round($distance * $dbu)}]
  set moved 0
  foreach {net driver} [free_clock_leaf_nets] {
    set up [net_driver [[[$driver getInst] findITerm A] getNet]]
    while {$up ne "NULL" && [string match BUF* [[[$up getInst] getMaster] getName]]} {
      set inst [$up getInst]
      set loads {}
      foreach iterm [[$up getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [[$iterm getInst] getLocation]
        }
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
      lassign [$inst getLocation] old_x old_y
      if {[$inst getPlacementStatus] ne "FIRM" && abs($x - $old_x) + abs($y - $old_y) > $limit} {
        $inst setLocation $x $y
        incr moved
        utl::report [format "Clock buffer %s moved %.1f um to the middle of its loads" [$inst getName] \
          [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
      }
      set input [[$inst findITerm A] getNet]
      if {[llength [$input getBTerms]]} break
      set up [net_driver $input]
    }
  }
  return $moved
}

# Clock ports are driven as weakly as any input, so each gets a strong buffer right at its pin, which
# stays there (FIRM) while the tree is built below it.
proc buffer_clock_pins {ports master} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set buffers {}
  foreach port $ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) / double($dbu)}]
    # insert_buffer appends a number to the names, so the buffer is found as the port's one load.
    insert_buffer -buffer_cell $master -net $port -location [list $x $y] -buffer_name clkbuf_pin_$port \
      -net_name clknet_pin_$port
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} {
      utl::error FLW 31 "$port drives [llength $loads] pins after its buffer went in"
    }
    lappend buffers [[lindex $loads 0] getInst]
  }
  detailed_placement
  foreach buffer $buffers {
    $buffer setPlacementStatus FIRM
  }
  return $buffers
}

# The placer leaves a clock gate beside the logic of its enable, up to 160 um from the middle of its
# registers, and the tree builder then runs the whole gated branch from there. Each gate is moved to
# the middle of its registers before the tree is built, for the legalizer to settle.
proc recentre_clock_gates {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$count} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > $distance * $dbu} {
      $inst setLocation $x $y
      utl::report [format "Clock gate %s moved %.1f um to the middle of its %d registers" [$inst getName] \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] $count]
    }
  }
  detailed_placement
}

# Every net of the tree that reaches register clock pins, as net, driver, the driver's clock input, the
# clock port above it and the nearest clock gate above it (empty on the free tree). The path up to the
# port holds buffers, inverters and clock gates.
proc clock_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set input [[$driver getInst] findITerm A]
    } elseif {[string match ICG* [$master getName]]} {
      set input [[$driver getInst] findITerm CLK]
    } else {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        incr registers
      }
    }
    if {!$registers} continue
    set port ""
    set gate [expr {[string match ICG* [$master getName]] ? [[$driver getInst] getName] : ""}]
    set up $input
    for {set depth 0} {$depth < 30} {incr depth} {
      set up_net [$up getNet]
      if {$up_net eq "NULL"} break
      if {[llength [$up_net getBTerms]]} {
        set port [[lindex [$up_net getBTerms] 0] getName]
        break
      }
      set up_driver [net_driver $up_net]
      if {$up_driver eq "NULL"} break
      set up_master [[[$up_driver getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $up_master]} {
        set up [[$up_driver getInst] findITerm A]
      } elseif {[string match ICG* $up_master]} {
        if {$gate eq ""} {
          set gate [[$up_driver getInst] getName]
        }
        set up [[$up_driver getInst] findITerm CLK]
      } else {
        break
      }
    }
    if {$port ne ""} {
      lappend leaves [list $net $driver $input $port $gate]
    }
  }
  return $leaves
}

# The tree builder's sink clusters can take in a register far from the cluster's buffer (one cluster of
# 12 registers at the top ran 160 um, with 135 ps of slew at TT against 60). Every register further than
# the radius from its leaf buffer moves to the nearest other leaf buffer within the radius that hangs
# on the same clock and below the same clock gate, and the registers left over get a copy of their
# leaf buffer.
proc regroup_far_leaf_sinks {radius} {
  set block [ord::get_db_block]
  set limit [expr {round($radius * [$block getDefUnits])}]
  set leaves {}
  foreach leaf [clock_leaf_nets] {
    lassign $leaf net driver input port gate
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net [list $port $gate] {*}[[$driver getInst] getLocation]]
    }
  }
  set moved 0
  set stranded {}
  foreach leaf $leaves {
    lassign $leaf net port driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![is_register_clock $iterm]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
      set best ""
      set best_distance $limit
      foreach candidate $leaves {
        lassign $candidate other other_port other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other ne $net && $other_port eq $port && $distance <= $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        dict lappend stranded [$net getName] $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }

  # Registers with no leaf buffer near them get a copy of their own leaf buffer at their middle.
  set copies 0
  dict for {net_name iterms} $stranded {
    set driver [[net_driver [$block findNet $net_name]] getInst]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "${net_name}_far"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    place_clock_buffer [[$driver getMaster] getName] [string map {clknet clkbuf} $name] \
      [[$driver findITerm A] getNet] $net [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    incr copies
  }
  utl::report "Clock leaves: $moved far registers moved to a nearer leaf buffer, $copies leaf buffers copied for the rest"
  return $moved
}

# Port budgets count from the mean clock arrival of all registers, and sign-off holds every port register
# within a window of that mean. A leaf whose port registers arrive earlier than the window allows gets a
# buffer ahead of its driver (a leaf buffer or a clock gate), again until it fits or the rounds run out.
# A leaf that arrives late is only reported, since nothing is taken out of the tree.
proc delay_early_port_leaves {clock window master rounds} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
      if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} continue
      dict set arrivals [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set ports [port_register_instances]
    set early 0
    set late 0
    foreach leaf [clock_leaf_nets] {
      lassign $leaf net driver input port gate
      set times {}
      foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {![is_register_clock $iterm] || ![dict exists $ports $name] || ![dict exists $arrivals $name/CLK]} continue
        lappend times [dict get $arrivals $name/CLK]
      }
      if {![llength $times]} continue
      if {[tcl::mathfunc::max {*}$times] > $mean + $window} {
        incr late
      }
      if {[tcl::mathfunc::min {*}$times] >= $mean - $window} continue
      set inst [$driver getInst]
      set net_in [$input getNet]
      set name "clkdelay_[incr inserted]"
      set net_out [odb::dbNet_create $block ${name}_net]
      $net_out setSigType CLOCK
      $input disconnect
      $input connect $net_out
      lassign [$inst getLocation] x y
      place_clock_buffer $master $name $net_in $net_out $x $y
      incr early
    }
    utl::report [format "Port leaves, round %d: mean arrival %.1f ps, %d leaves delayed, %d late" \
      $round $mean $early $late]
    if {!$early} break
    detailed_placement
    estimate_parasitics -placement
  }
  return $inserted
}

# Clock gates stand beside their registers (recentre_clock_gates), up to 100 um from the logic of their
# enables, so an enable can arrive slowly, and the gate's setup time grows with the slew at its enable
# (89 ps at 196 ps on route-4). Repair leaves such a net alone while its path has slack, and the routed
# round could not buffer it. Each enable slower than the limit gets a buffer beside its driver, which
# stays only where the worst slack through the enable improves.
proc slack_through {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
  return [expr {$path eq "" ? "" : [$path slack]}]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_slow_gate_enables {limit cell} {
  set dbu [[ord::get_db_block] getDefUnits]
  set kept 0
  set undone 0
  foreach pin [get_pins -hierarchical */ENA] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [net_driver_inst $net]
    set before [slack_through $pin]
    if {$driver eq "" || $before eq ""} continue
    lassign [$driver getLocation] x y
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name enable_buffer -net_name enable_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    estimate_parasitics -placement
    if {[slack_through $pin] > $before} {
      incr kept
      continue
    }
    set new_net [$iterm getNet]
    set buffer [net_driver_inst $new_net]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    estimate_parasitics -placement
    incr undone
  }
  utl::report "Gate enables slower than $limit ps: $kept buffered beside their drivers, $undone left as they were"
}
