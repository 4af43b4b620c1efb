# sdiv_engine clock tree settings

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
set cts_args {-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -dont_use_dummy_load}
set recentre_distance 20

# The sink clusters keep within 30 um of their buffer, as the clustering diameter asks.
set leaf_radius 30

# Port registers within 25 ps of the mean arrival at SS, half of sign-off's 50
set port_clock clk
set port_window 25
set port_delay_buffer BUFx4_ASAP7_75t_L

set hold_margin 10
set shift_hold_margin 5

# The clock pins are driven as weakly as any input, 200 um from the middle of the spine.
set clock_ports {clk hclk}
set clock_pin_buffer BUFx16f_ASAP7_75t_L
set gate_distance 20

# On route-4, 19 of the 31 clock gate enables arrived at 85 to 160 ps of slew after global route, and
# one gating check missed setup by 3.8 ps with 196 ps at its enable.
set gate_enable_slew 100
set gate_enable_buffer BUFx4_ASAP7_75t_L
