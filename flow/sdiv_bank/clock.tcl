# sdiv_bank clock tree settings

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
set cts_args {-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -dont_use_dummy_load}

# SRAM clocks
# The SRAMs hang on the free tree four levels above its leaves, which clocks them about 45 ps ahead
# of the registers at SS.
set macro_clock_masters $sram_masters
set macro_clock_pin clk
set macro_clock_levels 4
set recentre_distance 20

# Flat timing at the top reads hold a few ps worse than the bank alone, so the bank keeps 15 ps.
set hold_margin 15
set shift_hold_margin 5
