# sdiv_engine, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views are written without the driver, since write_timing_model would add its delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# clk: ingress, egress, transmit, frame strobe, scan chains 0 to 10
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {ing_valid ing_data[*] ing_last}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_data[*] ing_last}]
set_output_delay {*}$outside -max 400 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]
set_input_delay {*}$outside -max 450 [get_ports egr_ready]
set_input_delay {*}$outside -min 0 [get_ports egr_ready]
set_output_delay {*}$outside -max 450 [get_ports {egr_valid egr_data[*] egr_last egr_pair[*]}]
set_output_delay {*}$outside -min 0 [get_ports {egr_valid egr_data[*] egr_last egr_pair[*]}]
set_input_delay {*}$outside -max 550 [get_ports tx_ready]
set_input_delay {*}$outside -min 0 [get_ports tx_ready]
set_output_delay {*}$outside -max 550 [get_ports {tx_valid tx_data[*] tx_last}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_data[*] tx_last}]
set_input_delay {*}$outside -max 500 [get_ports frame_strobe]
set_input_delay {*}$outside -min 0 [get_ports frame_strobe]
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

# hclk: AHB-Lite and its reset, and scan chain 11 through the AHB registers
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 400 [get_ports {scan_in[11]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[11]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[11]}]
set_input_delay {*}$outside -max 1100 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay {*}$outside -max 1100 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# crossings between clk and hclk
# The two clocks are asynchronous. Every crossing is a synchronizer or a payload that a synchronized
# handshake holds still, so each path from the launching register to the capturing one is bounded to
# one clk period, and hold is not checked across.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# rst_n is asynchronous to clk and enters only the reset synchronizer, which releases it on clk. The pin
# is bounded to one clk period up to the first stage, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset_sync/stage1_n*/D}]
set_false_path -hold -from [get_ports rst_n]
# hresetn also enters a reset synchronizer on clk. Its path holds the 1100 ps hclk budget of the pin,
# so the bound is that budget and one clk period.
set_max_delay 2100 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {u_control_port/u_cdc_bridge/u_reset_sync_hresetn/stage1_n*/D}]
