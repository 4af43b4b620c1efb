# sdiv_engine touch-up round on the extracted parasitics of the repaired, routed database: slew,
# capacitance and setup. In eco-2, 8 pins read over 290 ps and 5 over 300 ps on its extraction,
# the worst 322 ps on a 98 um net out of the egress read multiplexer; nets that the round changes are
# estimated, not extracted, hence the margin.
# On budget-1, the round's route left tx_ready to the transmit skid registers at -13.6 ps at SS on
# this extraction, after the round before it had repaired it to +16.8 ps on estimates, and the
# fanout limit of placement (24 loads, which sign-off does not ask) made repair_design put a BUFx2
# ahead of 24 of its loads, which took it to -94.9 ps. Here the round keeps no fanout limit, and it
# repairs setup too.
set_max_fanout 10000 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
