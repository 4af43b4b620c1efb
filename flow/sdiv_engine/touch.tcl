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
