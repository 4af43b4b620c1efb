# sdiv_bank, scan shift (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their cells are derated by 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# test controls
# This mode times the chains alone, so the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The timing views are written without the driver, since write_timing_model would add its delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# The chains run through the spine between the banks, with up to a few hundred um of wire on either
# side, so each side of a scan pin takes 40% of the 10 ns shift period. The other pins keep the
# functional budgets of constraints/sdiv_bank.func.sdc.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
proc bank_budget {outside direction ports max min} {
  set_${direction}_delay {*}$outside -max $max [get_ports $ports]
  set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}
bank_budget $outside input {rst_n} 260 0
bank_budget $outside input {scan_en} 200 0
bank_budget $outside input {wr_*} 260 -10
bank_budget $outside input {rd_valid rd_page rd_addr[*]} 260 0
bank_budget $outside input {sym_valid sym_addr[*]} 200 0
bank_budget $outside input {tbl_valid tbl_write tbl_table tbl_index[*] tbl_wdata[*]} 300 0
bank_budget $outside input {scan_in[*]} 4000 -10
bank_budget $outside output {rd_data[*]} 360 -50
bank_budget $outside output {sym_data[*]} 200 -50
bank_budget $outside output {tbl_rdata[*]} 300 -20
bank_budget $outside output {tbl_done} 300 0
bank_budget $outside output {scan_out[*]} 4000 0
