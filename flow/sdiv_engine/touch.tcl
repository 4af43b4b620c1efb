# sdiv_engine touch-up round on the extracted parasitics of the repaired, routed database: slew,
# capacitance and setup. In eco-2, 8 pins read over 290 ps and 5 over 300 ps on its extraction,
# the worst 322 ps on a 98 um net out of the egress read multiplexer; nets that the round changes are
# estimated, not extracted, hence the margin.
# On budget-1, the round's route left tx_ready to the transmit skid registers at -13.6 ps at SS on
# this extraction, after the round before it had repaired it to +16.8 ps on estimates, and the
# fanout limit of placement (24 loads, which sign-off does not ask) made repair_design put a BUFx2
# ahead of 24 of its loads, which took it to -94.9 ps. Here the round keeps no fanout limit, and it
# repairs setup too.
# On budget-2, setup repair here took that path to +11.2 ps, but a buffer that it cloned to drive 5 of
# the select net's loads, at the far end of the routed net, took 99.3 ps once routed and extracted
# (-38.7 ps): a net that the round changes is estimated, not extracted. Setup repair here only resizes
# cells and swaps pins, which leave the routed nets as they are.
# The port delays count from the register nearest the mean clock arrival at every corner of the
# session, chosen when the constraints are read, and the stage reads them before its SPEF. On the
# preview of clean-4, the round so read +10.5 ps as its worst setup slack and found nothing to repair,
# where the final report, which reads the SPEF first, put the launch of tx_ready 18.4 ps later: -7.9 ps
# into the skid registers. The round reads the constraints again on its extraction, at the three
# corners of sign-off (Makefile), as the routed repair round does.
read_flow_constraints
set_max_fanout 10000 [current_design]

# Bank outputs as the budget check reads them
# The flow's output budget constraints (4_cts.budgets.sdc) take the bank's part up to its pin from
# the bank's timing view, and the bank's mean from its clock view. The budget check times the banks
# flat from their own netlists, reads the required time at the bank's output buffer, ahead of the
# bank's own wire to the pin, and counts from the mean of the bank's registers. On frame-2 the flow's
# slack at an output pin stood 9 to 58 ps above the check's margin (9 ps of it the mean), so the
# round left 23 pins under their budgets that it read as met. The touch stage runs the check's SS
# session on the extraction of the round's input (Makefile), and each output constraint moves by the
# difference at its pin where the flow reads more slack than the check.
# On frame-3, with one round, the routes that the round changed moved the north banks' read data
# paths that it left alone by up to 34 ps (rd_data[33] of u_bank1 from +21.8 to -12.5 ps), along
# wires of up to 35 fF on a BUFx3. So the outputs get 10 ps beyond the round's setup margin, and a
# second round repairs what the first one's routes moved.
set output_margin 10
set output_budgets {}
set channel [open $build_dir/4_cts.budgets.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_max_delay (\S+) -from \[get_pins \{(\S+)/clk\}\] -through \[get_pins \{(.*)\}\]$} $line -> value bank name]} {
    dict set output_budgets $name [list $bank $value]
  }
}
close $channel
set flat_table $build_dir/${touch_from}_flat/func_SS.pins.csv
set channel [open $flat_table]
set columns [split [gets $channel] ,]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lrange $columns 0 9] ne {bank pin direction row side mean_ps time_ps outside_ps budget_ps margin_ps}} {
  utl::error FLW 54 "$flat_table has an unexpected header"
}
set shifts {}
set compared 0
set moved 0
set largest 0.0
foreach line $lines {
  lassign [split $line ,] bank name direction row side mean time outside budget margin
  if {$direction ne "output" || $side ne "setup" || ![dict exists $output_budgets $name]} continue
  if {![string is double -strict $margin]} continue
  set slack [get_property [get_pins $name] slack_max]
  if {abs($slack) > 1e4} {
    utl::error FLW 55 "$name has a budget margin in $flat_table but no slack in the round"
  }
  incr compared
  dict set shifts $name [expr {max(0.0, $slack - $margin)}]
}
if {$compared != [dict size $output_budgets]} {
  utl::error FLW 56 "$flat_table gives a margin for $compared of [dict size $output_budgets] budgeted bank outputs"
}
dict for {name shift} $shifts {
  lassign [dict get $output_budgets $name] bank value
  set_max_delay [format %.1f [expr {$value - $shift - $output_margin}]] -from [get_pins $bank/clk] -through [get_pins $name]
  if {$shift > 0} {
    incr moved
  }
  set largest [expr {max($largest, $shift)}]
}
utl::report [format "Touch-up: %d of %d bank output constraints moved to the flat margin, by up to %.1f ps, and all by %.0f ps more" \
  $moved $compared $largest $output_margin]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Clock leaves over the slew limit
# repair_design leaves clock nets alone. On frame-1 one leaf of the egress FIFO's output clock (32
# flops on a BUFx8) read 65.0 ps at TT on its routed wire, against sign-off's 60 ps, and the next
# worst leaf 49.2 ps. A leaf buffer with a register clock pin over 66 ps at the session's worst
# corner (SS, about 55 ps at TT) is swapped for a BUFx16f, which took that leaf to 54.6 ps at TT on
# the same wire. Both nets of the buffer lose their wires, so that the round routes them again to
# the new cell's pins.
set leaf_slew_limit 66
set leaf_master BUFx16f_ASAP7_75t_L
set leaf_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![sta::is_clock $pin] || ![get_property $pin is_register_clock]} continue
  if {[get_property $pin slew_max] <= $leaf_slew_limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  lappend leaf_drivers [get_full_name [get_cells -of_objects $driver]]
}
foreach name [lsort -unique $leaf_drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![string match BUF* $master]} {
    utl::warn FLW 53 "clock leaf driver $name ($master) is over the slew limit and is not a buffer"
    continue
  }
  if {$master eq $leaf_master} continue
  utl::report "Touch-up: clock leaf $name from $master to $leaf_master"
  replace_cell $cell $leaf_master
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
