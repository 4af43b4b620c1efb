# Bad copy of the placed bank: wr_valid on the west edge, the symbol SRAM turned, the core narrowed
set root_dir [file normalize [file dirname [info script]]/../../..]
set source_dir $root_dir/build/sdiv_bank
set bad_dir $root_dir/build/work/fpcheck/floorplan_bad
file mkdir $bad_dir
foreach name {1_synth.v 1_synth.plain} {
  file copy -force $source_dir/$name $bad_dir/$name
}

# placed database
read_db $source_dir/3_place.odb
set block [ord::get_db_block]
set shape [lindex [[lindex [[$block findBTerm wr_valid] getBPins] 0] getBoxes] 0]
set y [expr {([$shape yMin] + [$shape yMax]) / 2000.0}]
place_pin -pin_name wr_valid -layer [[$shape getTechLayer] getName] -location [list 0.12 $y] \
  -pin_size [list 0.24 [expr {[$shape getDY] / 1000.0}]]

# Turned about its centre, the SRAM keeps its footprint, so only its pin edge moves.
set sram [$block findInst u_symbol_sram.u_macro]
set corner [list [[$sram getBBox] xMin] [[$sram getBBox] yMin]]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setLocation {*}$corner
$sram setPlacementStatus FIRM
write_db $bad_dir/3_place.odb

# floorplan database, 150 sites narrower
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $source_dir/2_floorplan.odb
set floorplan_block [[$floorplan getChip] getBlock]
set core [$floorplan_block getCoreArea]
$floorplan_block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - 150 * 54}] [$core yMax]]
odb::write_db $floorplan $bad_dir/2_floorplan.odb
