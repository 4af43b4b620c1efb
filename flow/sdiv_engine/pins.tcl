# Top pins on M5 and M7 in turn, inside the spine's span of the north and south edges
source $flow_dir/lib/pins.tcl

set layers {
  M5 {offset 0.012 pitch 0.048 width 0.024 spacing 3}
  M7 {offset 0.016 pitch 0.064 width 0.032 spacing 2}
}
set west [expr {$bank_width + $side_channel + 1.0}]
set east [expr {$die_width - $bank_width - $side_channel - 1.0}]

# north: ingress and frame strobe, test and reset pins, then AHB-Lite, with clk at the middle
set north [ports_with_prefix {ing_ frame_strobe scan_ hresetn ahb_ hclk}]
set north [linsert $north [expr {[llength $north] / 2}] clk rst_n]
place_edge_pins north $north $layers $west $east

# south: egress, then transmit
place_edge_pins south [ports_with_prefix {egr_ tx_}] $layers $west $east
check_all_pins_placed
