# sdiv_engine touch-up round on the extracted parasitics of the repaired, routed database: slew and
# capacitance only. In eco-2, 8 pins read over 290 ps and 5 over 300 ps on its extraction,
# the worst 322 ps on a 98 um net out of the egress read multiplexer; nets that the round changes are
# estimated, not extracted, hence the margin.
repair_design -slew_margin 10 -cap_margin 10
