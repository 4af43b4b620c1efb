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
# Every bank pin is registered next to the pin, and the spine holds a station register for every pin
# in the bank's row, 50 to 60 um from it. Outside the bank, a bank input sees the station's
# clock-to-output (about 60 ps at SS with derates) and a buffered 60 um wire (about 40 ps), and a bank
# output sees the same wire and the station's setup (about 20 ps). With 100 ps left for the skew between
# the spine's tree and the bank's, each side of the boundary takes 200 ps of the 1000 ps period, and
# the bank keeps the rest for its own pin-to-register paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 200 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
