# sdiv_engine placement settings
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set place_density 0.5
set setup_margin 20

# scan chains: scan input, scan output and clock of each, stitched over bands of 5 um. Chains 0 to 7
# run through the banks and are joined in the RTL.
set scan_chains {{scan_in[8] scan_out[8] clk} {scan_in[9] scan_out[9] clk} {scan_in[10] scan_out[10] clk}
  {scan_in[11] scan_out[11] hclk}}
set scan_band 5.0
