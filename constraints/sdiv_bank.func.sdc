# sdiv_bank, functional mode (ps, fF)

# clock
create_clock -name clk -period 1000 [get_ports clk]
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
# Shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views are written without the driver, since write_timing_model would add its delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# Every bank pin is registered next to the pin, and the spine holds a station register for every
# data pin in the bank's row, 50 to 60 um from it, behind the west or east select for read data and
# table responses. The budgets below are the time outside the bank, counted from the mean clock
# arrival at the bank's registers, per port group. They were drawn from the routed top of route-4
# (runs/route-4.rst), whose worst outside time of each group at SS and earliest at FF is given, with
# about 30 ps of setup and 10 ps of hold left over:
#   rst_n 229, write beats 238, read requests 233: 260 ps
#   symbol requests 184 and symbol words 108: 200 ps
#   table requests 270, table responses 277: 300 ps
#   read data 330 ps (the north banks' data crosses the spine to the west or east select): 360 ps
#   scan pins, which run to the top's ports with no station, 628 ps: 650 ps. With scan_en low they
#   capture nothing in this mode; constraints/sdiv_bank.shift.sdc times the chains at 4000 ps.
# The minimum is 0 ps where the top's earliest arrival is later than the mean clock, and -10 ps on
# the write beats and scan inputs (-3 ps at FF). The top's word and data stations are clocked after
# the bank's registers, so read data and symbol words must hold until 50 ps after the mean clock
# (35 and 38 ps at FF), and table responses until 20 ps after it (8 ps).
# constraints/sdiv_bank.budgets.csv carries the same figures for integration, and
# scripts/check_bank_budgets.sh holds the table to this file and to the routed top.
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
bank_budget $outside input {scan_in[*]} 650 -10
bank_budget $outside output {rd_data[*]} 360 -50
bank_budget $outside output {sym_data[*]} 200 -50
bank_budget $outside output {tbl_rdata[*]} 300 -20
bank_budget $outside output {tbl_done} 300 0
bank_budget $outside output {scan_out[*]} 650 0
