# sdiv_bank repair round on the routed database: setup, then hold at SS and FF
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold
