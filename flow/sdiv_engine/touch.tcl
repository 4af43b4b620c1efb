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
