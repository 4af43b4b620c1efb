# Signal pins on the east edge, M4 and M6 in turn, grouped by interface from north to south with the
# clock and reset in the middle, in the same order for every copy at the top
source $flow_dir/lib/pins.tcl

set names [ports_with_prefix {wr_ rd_ sym_ tbl_ scan_}]
set names [linsert $names [expr {[llength $names] / 2}] clk rst_n]
set die [[ord::get_db_block] getDieArea]
set top [expr {[$die yMax] / 1000.0}]
set layers [list \
  M4 [dict merge [dict get $pin_tracks M4] {width 0.024 spacing 2}] \
  M6 [dict merge [dict get $pin_tracks M6] {width 0.032 spacing 2}]]
place_edge_pins east $names $layers [expr {$top - 2.0}] 2.0
check_all_pins_placed
