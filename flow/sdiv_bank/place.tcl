# sdiv_bank placement settings
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
set place_density 0.62
set setup_margin 20

# scan chains: scan input, scan output and clock of each, stitched over bands of 5 um
set scan_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}
set scan_band 5.0
