# sdiv_bank repair round: setup first, then hold at SS and FF
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 15
