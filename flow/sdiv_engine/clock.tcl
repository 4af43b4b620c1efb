# sdiv_engine clock tree settings

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
set cts_args {-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -dont_use_dummy_load}
set recentre_distance 20

# The sink clusters keep within 30 um of their buffer, as the clustering diameter asks.
set leaf_radius 30

# A port leaf whose earliest register arrives more than 25 ps before the mean at SS gets a delay
# buffer, in up to three rounds. Leaves that arrive late are only counted, not moved.
set port_clock clk
set port_window 25
set port_delay_buffer BUFx4_ASAP7_75t_L

set hold_margin 10
set shift_hold_margin 5

# Hold repair keeps the setup margin that setup repair works to. On budget-1, the hold repair after
# global route put a BUFx3 (24.5 ps at SS) on tx_ready ahead of every one of its loads, for a hold path
# to the skid's valid register that read +26.2 ps at FF once routed, and the setup paths into the skid's
# data registers came out 24.4 ps short on the same extraction.
proc repair_hold {} {
  global hold_margin shift_hold_margin setup_margin
  repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $setup_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
}

# The clock pins are driven as weakly as any input, 200 um from the middle of the spine.
set clock_ports {clk hclk}
set clock_pin_buffer BUFx16f_ASAP7_75t_L
set gate_distance 20

# On route-4, 19 of the 31 clock gate enables arrived at 85 to 160 ps of slew after global route, and
# one gating check missed setup by 3.8 ps with 196 ps at its enable.
set gate_enable_slew 100
set gate_enable_buffer BUFx4_ASAP7_75t_L

# Bank-facing registers at the banks' clock
# The port budgets of the banks count from the mean clock arrival at each bank's registers, which is
# the arrival at its clk pin plus the bank's own mean from that pin (sdiv_bank_SS_clock.csv, written
# with the bank's views). The tree builder balances the top's registers against the latest of the
# bank's registers instead (its max_clock_tree_path), and its leaves spread by about 90 ps, so on
# clean-3 the stations were clocked up to 93 ps after the banks they face (south stations 545 to 575 ps
# at SS against 491 to 499 ps in banks 2 and 3): 12 input budgets were missed at SS and, at the
# capture stations, 97 hold budgets at FF, while every path met timing. After the tree, the stations
# are brought within the window of their banks' means at SS (balance_block_clocks below).
set facing_banks {u_bank0 u_bank1 u_bank2 u_bank3}
set facing_clock_csv $root_dir/build/sdiv_bank/views/sdiv_bank_%s_clock.csv
set facing_budgets $root_dir/constraints/sdiv_bank.budgets.csv
set facing_window 15
set facing_bank_buffer BUFx4_ASAP7_75t_L
set facing_bank_step 25.0
set facing_bank_cap 20.0
set facing_leaf_buffer BUFx2_ASAP7_75t_L
set facing_leaf_step 20.0
set facing_rounds 8

# The bank's own mean arrival at its registers from its clk pin at a corner (ps)
proc facing_bank_mean {{corner SS}} {
  global facing_clock_csv
  set file [format $facing_clock_csv $corner]
  set channel [open $file]
  set mean ""
  foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    if {[lindex $fields 0] eq "clk" && [lindex $fields 1] eq $corner} {
      set mean [lindex $fields 4]
    }
  }
  close $channel
  if {![string is double -strict $mean]} {
    utl::error FLW 40 "$file holds no mean for clk at $corner"
  }
  return $mean
}

# {register instance name {bank ...}}: the top's registers that launch into a bank pin or capture from one,
# found in the netlist through buffers and inverters back from an input pin and through any single-output
# cell forward from an output pin, up to eight cells deep (OpenSTA's get_fanin stops the session here).
proc facing_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc facing_registers {} {
  global facing_banks
  set block [ord::get_db_block]
  set found {}
  set unresolved 0
  foreach bank $facing_banks {
    foreach iterm [[$block findInst $bank] getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || $pin eq "clk" || [$net getSigType] in {POWER GROUND}} continue
      set registers {}
      if {[$iterm isInputSignal]} {
        set frontier [list $net]
        for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
          set next {}
          foreach n $frontier {
            if {[llength [$n getBTerms]]} continue
            set driver [net_driver $n]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[facing_is_register $inst]} {
              lappend registers [$inst getName]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
              lappend next [[$inst findITerm A] getNet]
            } else {
              incr unresolved
            }
          }
          set frontier $next
        }
      } else {
        set frontier [list $net]
        for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
          set next {}
          foreach n $frontier {
            foreach load [$n getITerms] {
              if {[$load isOutputSignal] || [$load getInst] eq [$iterm getInst]} continue
              set inst [$load getInst]
              if {[facing_is_register $inst]} {
                if {[[$load getMTerm] getName] eq "D"} {
                  lappend registers [$inst getName]
                }
                continue
              }
              if {[$inst isBlock]} continue
              set outputs [lmap out [$inst getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? [$out getNet] : [continue]}}]
              if {[llength $outputs] == 1} {
                lappend next [lindex $outputs 0]
              } else {
                incr unresolved
              }
            }
          }
          set frontier $next
        }
      }
      foreach name $registers {
        set name [string map {\\ {}} $name]
        if {![dict exists $found $name] || $bank ni [dict get $found $name]} {
          dict lappend found $name $bank
        }
      }
    }
  }
  utl::report "Bank-facing registers: [dict size $found] found, $unresolved branches through cells with several outputs or none left"
  return $found
}

# SS arrival (ps) at every register clock pin of clk and at each bank's register mean
proc facing_arrivals {bank_mean} {
  global facing_banks
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set registers [file dirname [get_full_name $pin]] [expr {[dict get $corners SS] * 1e12}]
  }
  set references {}
  foreach bank $facing_banks {
    set vertex [lindex [[get_pins $bank/clk] vertices] 0]
    dict set references $bank [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk SS] * 1e12 + $bank_mean}]
  }
  return [list $registers $references]
}

# One buffer ahead of an input pin's net, or a chain of them, each on a net of its own
proc facing_delay {iterm master count prefix} {
  global facing_serial
  set block [ord::get_db_block]
  set net_in [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set box [$iterm getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set name "${prefix}_[incr facing_serial]"
    set net_out [odb::dbNet_create $block ${name}_net]
    $net_out setSigType CLOCK
    place_clock_buffer $master $name $net_in $net_out [$box xMin] [$box yMin]
    set net_in $net_out
  }
  $iterm disconnect
  $iterm connect $net_in
}

# offsets (ps) of the facing registers of each bank, and of each leaf, from their banks' means
proc facing_offsets {facing arrivals references} {
  set banks {}
  dict for {name bank_list} $facing {
    if {![dict exists $arrivals $name]} continue
    foreach bank $bank_list {
      dict lappend banks $bank [expr {[dict get $arrivals $name] - [dict get $references $bank]}]
    }
  }
  return $banks
}

# First each bank's clock pin is delayed, one buffer a round, until no register that faces the bank
# comes later than the window after the bank's mean, as long as that mean stays within the cap after
# the mean of the top's registers, from which the top's port budgets count: the scan pins run between
# the top's ports and the banks with no station. Then, round by round, each leaf whose facing registers
# come earlier than the window before their banks' means gets the chain of small buffers that brings
# them into the window without taking its latest register past it, with the step that the last round
# measured. The banks are not moved again once the leaves are. Taking a late leaf up the tree instead
# disturbed its neighbours by up to 60 ps a round and did not settle.
proc balance_block_clocks {} {
  global facing_banks facing_window facing_bank_buffer facing_bank_step facing_bank_cap facing_leaf_buffer facing_leaf_step \
    facing_rounds facing_serial
  set facing_serial 0
  set bank_mean [facing_bank_mean SS]
  set facing [facing_registers]
  set bank_buffers 0
  for {set round 0} {$round < $facing_rounds} {incr round} {
    lassign [facing_arrivals $bank_mean] arrivals references
    set top {}
    dict for {name time} $arrivals {
      if {$name ni $facing_banks} {
        lappend top $time
      }
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set offsets [facing_offsets $facing $arrivals $references]
    set line [format "Bank-facing clocks, bank round %d: top registers %.1f," $round $top_mean]
    set early_banks {}
    foreach bank $facing_banks {
      set values [dict get $offsets $bank]
      append line [format " %s %.1f (%+.1f..%+.1f)" $bank [dict get $references $bank] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      if {[tcl::mathfunc::max {*}$values] > $facing_window
          && [dict get $references $bank] + $facing_bank_step <= $top_mean + $facing_bank_cap} {
        lappend early_banks $bank
      }
    }
    utl::report $line
    if {![llength $early_banks]} break
    foreach bank $early_banks {
      facing_delay [[[ord::get_db_block] findInst $bank] findITerm clk] $facing_bank_buffer 1 clkbuf_facing
      incr bank_buffers
    }
    detailed_placement
    estimate_parasitics -placement
  }

  set step $facing_leaf_step
  set leaf_buffers 0
  set previous {}
  for {set round 0} {$round < $facing_rounds} {incr round} {
    lassign [facing_arrivals $bank_mean] arrivals references
    set leaves {}
    foreach leaf [clock_leaf_nets] {
      lassign $leaf net driver input port gate
      set times {}
      foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {![is_register_clock $iterm] || ![dict exists $facing $name] || ![dict exists $arrivals $name]} continue
        foreach bank [dict get $facing $name] {
          lappend times [expr {[dict get $arrivals $name] - [dict get $references $bank]}]
        }
      }
      if {[llength $times]} {
        dict set leaves [$net getName] [list $input [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
    }
    # the step that the last round's buffers gave
    dict for {net record} $previous {
      lassign $record count before
      if {[dict exists $leaves $net]} {
        set step [expr {max($step, ([lindex [dict get $leaves $net] 1] - $before) / $count)}]
      }
    }
    set previous {}
    set early 0
    set late 0
    set held 0
    set worst_early 0
    set worst_late 0
    dict for {net record} $leaves {
      lassign $record input low high
      set worst_early [expr {min($worst_early, $low)}]
      set worst_late [expr {max($worst_late, $high)}]
      if {$high > $facing_window} {
        incr late
        continue
      }
      if {$low >= -$facing_window} continue
      set count [expr {int(ceil((-$facing_window - $low) / $step))}]
      while {$count > 0 && $high + $count * $step > $facing_window} {
        incr count -1
      }
      if {!$count} {
        incr held
        continue
      }
      facing_delay $input $facing_leaf_buffer $count clkdelay_facing
      incr leaf_buffers $count
      dict set previous $net [list $count $low]
      incr early
    }
    utl::report [format "Bank-facing clocks, leaf round %d: %d leaves from %+.1f to %+.1f ps, step %.1f ps, %d delayed, %d held, %d late" \
      $round [dict size $leaves] $worst_early $worst_late $step $early $held $late]
    if {!$early} break
    detailed_placement
    estimate_parasitics -placement
  }
  utl::report "Bank-facing clocks: $bank_buffers buffers ahead of bank clock pins, $leaf_buffers ahead of leaves"
  global port_input_window port_input_slack facing_leaf_buffer
  delay_early_input_port_leaves $port_input_window $port_input_slack $facing_leaf_buffer
  global build_dir
  write_bank_budget_constraints $build_dir/4_cts.budgets.sdc
  source $build_dir/4_cts.budgets.sdc
}

# Input port registers at the mean
# The input delays count from the latest arrival at the top's mean register, and a port register
# captures at its earliest, so a register clocked before the mean loses its offset and the derates on
# top of it. On budget-1, tx_ready reached the transmit skid registers, clocked about 35 ps before the
# mean on the routed tree (25 ps at most on the placed one), with 94 ps between launch and capture
# clock, and missed setup by 91.1 ps at sign-off. Each leaf that drives a register whose setup slack
# from an input port is under the limit is brought within the window before the mean of the top's
# registers, by chains of small buffers, as long as its latest register stays inside the port window
# after the mean. The other port registers keep the port window.
set port_input_window 5
set port_input_slack 100
proc delay_early_input_port_leaves {window slack_limit master} {
  global facing_banks facing_leaf_step facing_rounds port_window
  set registers {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max [expr {$slack_limit * 1e-12}] -from [all_inputs -no_clocks]] {
    if {![$end is_path_delay] && [$end is_check] && [$end target_clk_path] ne "NULL"
        && [get_name [$end target_clk]] eq "clk"} {
      dict set registers [file dirname [get_full_name [[$end target_clk_path] pin]]] 1
    }
  }
  set step $facing_leaf_step
  set previous {}
  set buffers 0
  for {set round 0} {$round < $facing_rounds} {incr round} {
    set arrivals [lindex [facing_arrivals [facing_bank_mean SS]] 0]
    set top {}
    dict for {name time} $arrivals {
      if {$name ni $facing_banks} {
        lappend top $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set leaves {}
    foreach leaf [clock_leaf_nets] {
      lassign $leaf net driver input port gate
      set times {}
      set all {}
      foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {![is_register_clock $iterm] || ![dict exists $arrivals $name]} continue
        lappend all [expr {[dict get $arrivals $name] - $mean}]
        if {[dict exists $registers $name]} {
          lappend times [lindex $all end]
        }
      }
      if {[llength $times]} {
        dict set leaves [$net getName] [list $input [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$all]]
      }
    }
    dict for {net record} $previous {
      lassign $record count before
      if {[dict exists $leaves $net]} {
        set step [expr {max($step, ([lindex [dict get $leaves $net] 1] - $before) / $count)}]
      }
    }
    set previous {}
    set delayed 0
    set held 0
    set worst 0
    dict for {net record} $leaves {
      lassign $record input low high
      set worst [expr {min($worst, $low)}]
      if {$low >= -$window} continue
      set count [expr {int(ceil((-$window - $low) / $step))}]
      while {$count > 0 && $high + $count * $step > $port_window} {
        incr count -1
      }
      if {!$count} {
        incr held
        continue
      }
      facing_delay $input $master $count clkdelay_input
      incr buffers $count
      dict set previous $net [list $count $low]
      incr delayed
    }
    utl::report [format "Input port leaves, round %d: %d registers under %d ps of slack on %d leaves, earliest %+.1f ps from the mean %.1f, step %.1f ps, %d delayed, %d held" \
      $round [dict size $registers] $slack_limit [dict size $leaves] $worst $mean $step $delayed $held]
    if {!$delayed} break
    detailed_placement
    estimate_parasitics -placement
  }
  return $buffers
}

# Bank budgets as path constraints of the flow
# The flow times the banks through their own timing views, whose arcs are those of the bank's logic,
# so repair leaves a path that meets the period but spends more outside a bank than its budget allows:
# on the balanced tree of b5ff46a, a bank's table done reached its station's register within 0.9 ps of
# its setup budget along the select and 19.3 ps short of its hold budget along the direct branch. Once
# the tree is balanced, each budgeted bank pin gets a set_max_delay and a set_min_delay whose required
# times are those of the budget: for an input, the latest arrival at SS and the earliest at FF counted
# from the bank's mean (its clk pin, midway between the early and late arrival that the derates give,
# plus the bank's own mean); for an output, through the pin from the bank's clk pin, with the bank's
# own arrival at the pin counted from its mean in the same way. The values are written to
# 4_cts.budgets.sdc with the tree and read by the later stages; sign-off reads none of them.
proc facing_read_budgets {} {
  global facing_budgets
  set channel [open $facing_budgets]
  set rows {}
  set header {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [lmap field [split $line ,] {string trim $field}]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach column $header field $fields {
      dict set row $column $field
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# {corner {min|max seconds}} at a clock pin
proc facing_clock_sides {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$clock eq "clk"} {
        dict set found $corner $side $time
      }
    }
  }
  return $found
}

# The latest (max) or earliest (min) data arrival or required time of clk paths at a pin and corner (ps)
proc facing_pin_time {pin side kind corner} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp "^\\S+ $corner \\S+ clk " $tag] || [string first "(clock" $tag] >= 0} continue
        set time [$path $kind]
        if {abs($time) < 1e-8} {
          lappend found [expr {$time * 1e12}]
        }
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    return ""
  }
  set pick [dict get {max,arrival max max,required min min,arrival min min,required max} $side,$kind]
  return [tcl::mathfunc::$pick {*}$found]
}

# The bank budget check reads an input's hold budget on the top's side of the boundary net, at its
# driver, since OpenSTA keeps no timing at the bank's pin once it is flat. On budget-1 the one miss was
# there: scan_in[0] of u_bank3, -3.5 ps at the port buffer that drives a 52 ps boundary net, +48.3 ps
# at the bank's pin, where the flow's constraint stood. A constraint on the driver itself would end the
# paths there (OpenSTA breaks them at an internal -to pin, so the bank pin would lose its setup and hold),
# so the hold budget at the bank pin gets the boundary net's own delay on top: the earliest arrival at
# the pin less that at the driver's output, at FF. It is measured on the tree's estimates when the file
# is written, and again on the extracted wires by the routed repair round (refresh_boundary_wires). A
# hold buffer that repair puts ahead of the pin becomes the net's driver, so it counts at the check.
proc facing_boundary_wire {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0.0
  }
  # flow/lib/clock.tcl (net_driver) is not read by the routed rounds
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
      break
    }
  }
  if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
    return 0.0
  }
  set name [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
  set at_pin [facing_pin_time $pin min arrival FF]
  set at_driver [facing_pin_time [get_pins $name] min arrival FF]
  if {$at_pin eq "" || $at_driver eq ""} {
    utl::error FLW 45 "[get_full_name $pin]: no arrival at FF at the pin or at its driver $name"
  }
  return [expr {max(0.0, $at_pin - $at_driver)}]
}

proc refresh_boundary_wires {file} {
  set channel [open $file]
  set count 0
  set moved 0
  set worst 0.0
  # every wire is measured before the first constraint changes, which leaves the arrivals to be found again
  sta::worst_slack_cmd max
  sta::find_requireds
  set values {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_min_delay (\S+) -to \[get_pins \{(.*)\}\] ;# hold budget (\S+) \+ boundary wire (\S+)$} $line -> value name base wire]} continue
    set now [facing_boundary_wire [get_pins $name]]
    lappend values $name [expr {$base + $now}]
    incr count
    if {abs($now - $wire) > 1.0} {
      incr moved
    }
    set worst [expr {max($worst, $now)}]
  }
  close $channel
  if {!$count} {
    utl::error FLW 42 "$file holds no hold budget of a bank input"
  }
  foreach {name value} $values {
    set_min_delay [format %.1f $value] -to [get_pins $name]
  }
  utl::report [format "Bank hold budgets: boundary wires measured again on %d input pins, %d moved by more than 1 ps, longest %.1f ps" $count $moved $worst]
}

proc write_bank_budget_constraints {file} {
  global facing_banks
  set period [expr {[get_property [get_clocks clk] period]}]
  set means [dict create SS [facing_bank_mean SS] FF [facing_bank_mean FF]]
  sta::worst_slack_cmd max
  sta::find_requireds
  set channel [open $file w]
  puts $channel "# made by flow/sdiv_engine/clock.tcl (write_bank_budget_constraints) on the balanced tree:"
  puts $channel "# bank port budgets of constraints/sdiv_bank.budgets.csv as path constraints of the flow (ps)"
  set count 0
  set skipped {}
  set inputs {}
  foreach bank $facing_banks {
    set clock_pin [get_pins $bank/clk]
    set sides [facing_clock_sides $clock_pin]
    set mid {}
    foreach corner {SS FF} {
      dict set mid $corner [expr {([dict get $sides $corner min] + [dict get $sides $corner max]) / 2 * 1e12}]
    }
    foreach row [facing_read_budgets] {
      set max_budget [dict get $row func_max_ps]
      set min_budget [dict get $row func_min_ps]
      # scan_en is held in both modes. The scan outputs run to the top's ports, whose output delay
      # counts from the clock at the top's mean register; a path constraint to a port drops that latency.
      if {$max_budget eq "-" || [dict get $row ports] in {scan_en scan_out[*]}} continue
      foreach pin [get_pins [lmap pattern [dict get $row ports] {string cat $bank/ $pattern}]] {
        set name [get_full_name $pin]
        if {[dict get $row direction] eq "input"} {
          set required [facing_pin_time $pin max required SS]
          set hold_required [facing_pin_time $pin min required FF]
          if {$required eq "" || $hold_required eq ""} {
            lappend skipped $name
            continue
          }
          set late [expr {[dict get $mid SS] + [dict get $means SS] + $max_budget + $period - $required}]
          set early [expr {[dict get $mid FF] + [dict get $means FF] + $min_budget - $hold_required}]
          set wire [facing_boundary_wire $pin]
          lappend inputs [list $name $late $early $wire \
            [expr {[dict get $mid SS] + [dict get $means SS] + $max_budget}] \
            [expr {[dict get $mid FF] + [dict get $means FF] + $min_budget + $wire}]]
          puts $channel [format "set_max_delay %.1f -to \[get_pins {%s}\]" $late $name]
          puts $channel [format "set_min_delay %.1f -to \[get_pins {%s}\]" [expr {$early + $wire}] $name]
        } else {
          set arrival [facing_pin_time $pin max arrival SS]
          set early_arrival [facing_pin_time $pin min arrival FF]
          if {$arrival eq "" || $early_arrival eq ""} {
            lappend skipped $name
            continue
          }
          set late [expr {$max_budget - [dict get $means SS] + $arrival - [dict get $mid SS]}]
          set early [expr {$early_arrival - [dict get $mid FF] - [dict get $means FF] + $min_budget}]
          puts $channel [format "set_max_delay %.1f -from \[get_pins {%s/clk}\] -through \[get_pins {%s}\]" $late $bank $name]
          puts $channel [format "set_min_delay %.1f -from \[get_pins {%s/clk}\] -through \[get_pins {%s}\]" $early $bank $name]
        }
        incr count
      }
    }
  }
  close $channel

  # The values are counted from the pin's own required time before any budget constraint is in. Each
  # input's constraints are read back at its pin and moved by what they miss, so that the required
  # times at the pin are the budget's bounds (the latest arrival at SS, the earliest at FF with the
  # boundary net's delay on top, facing_boundary_wire) however the timer counts a path constraint's
  # required time, and also in a session that has other budget constraints in already.
  source $file
  sta::find_requireds
  set shifts {max {} min {}}
  set rows {}
  foreach input $inputs {
    lassign $input name late early wire bound_max bound_min
    set pin [get_pins $name]
    set required [facing_pin_time $pin max required SS]
    set hold_required [facing_pin_time $pin min required FF]
    if {$required eq "" || $hold_required eq ""} {
      utl::error FLW 43 "$name: no required time under its budget constraints"
    }
    dict lappend shifts max [expr {$bound_max - $required}]
    dict lappend shifts min [expr {$bound_min - $hold_required}]
    lappend rows [list $name [expr {$late + $bound_max - $required}] [expr {$early + $bound_min - $hold_required}] $wire]
  }
  set channel [open $file]
  set outputs [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(max|min)_delay \S+ -from }]
  close $channel
  set channel [open $file w]
  puts $channel "# made by flow/sdiv_engine/clock.tcl (write_bank_budget_constraints) on the balanced tree:"
  puts $channel "# bank port budgets of constraints/sdiv_bank.budgets.csv as path constraints of the flow (ps)"
  foreach row $rows {
    lassign $row name late base wire
    puts $channel [format "set_max_delay %.1f -to \[get_pins {%s}\]" $late $name]
    puts $channel [format "set_min_delay %.1f -to \[get_pins {%s}\] ;# hold budget %.1f + boundary wire %.1f" \
      [expr {$base + $wire}] $name $base $wire]
  }
  foreach line $outputs {
    puts $channel $line
  }
  close $channel
  foreach side {max min} {
    set values [dict get $shifts $side]
    if {[llength $values]} {
      utl::report [format "Bank budgets, inputs at %s: constraints moved by %+.1f to %+.1f ps to the budget's bound at the pin" \
        [dict get {max SS min FF} $side] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  utl::report "Bank budgets as flow constraints: $count pins, [llength $skipped] untimed left out[expr {[llength $skipped] ? ": [lrange $skipped 0 7]" : ""}]"
}

# The later stages read the constraints of the balanced tree.
if {[[ord::get_db_block] findInst clkbuf_facing_1] ne "NULL"} {
  if {![file exists $build_dir/4_cts.budgets.sdc]} {
    utl::error FLW 41 "the tree is balanced but $build_dir/4_cts.budgets.sdc is missing"
  }
  source $build_dir/4_cts.budgets.sdc
}
