# sdiv_bank outline and SRAM columns, drawn as the west copy with the spine to the east

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# outline
# The core is as tall as a column of five SRAMs with small gaps, and as wide as the synthesized cells
# and the SRAMs need at the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $site_width) * $site_width}]
utl::report [format "Outline: cells %.0f um2, SRAMs %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
# The margin keeps the outer rails and their vias inside the die.
set margin 0.54
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -site asap7sc7p5t \
  -core_area "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
source $flow_dir/lib/tracks.tcl
make_routing_tracks

# SRAM columns
# Outer column (west, mirrored so that its pins face east): page 0 and the reciprocal table.
# Inner column (pins facing west): page 1 and the symbol table. The table sits in the middle of each
# column, between the division lanes, with two page SRAMs above and two below.
proc column_order {pages table} {
  set pages [lsort -dictionary $pages]
  return [concat [lrange $pages 0 1] [list $table] [lrange $pages 2 end]]
}
proc find_macros {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set outer [column_order [find_macros {^page\[0\]\.}] [find_macros {^u_recip_sram\.}]]
set inner [column_order [find_macros {^page\[1\]\.}] [find_macros {^u_symbol_sram\.}]]
if {[llength $outer] != 5 || [llength $inner] != 5} {
  utl::error FLW 2 "SRAM columns hold [llength $outer] and [llength $inner] macros, not five each"
}
set sram_width 16.72
set outer_x $margin
set inner_x [expr {$margin + floor(($core_width - $port_strip - $sram_width) / $site_width) * $site_width}]

# The macros are spread evenly over the column, each on a multiple of the M4 pitch, so that its
# pins lie on the M4 tracks.
proc stack_column {names x orientation bottom height} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set heights {}
  foreach name $names {
    lappend heights [expr {double([[[$block findInst $name] getMaster] getHeight]) / $dbu}]
  }
  set gap [expr {($height - [tcl::mathop::+ {*}$heights]) / ([llength $names] - 1)}]
  set y $bottom
  set pitch 0.048
  foreach name $names size $heights {
    set inst [$block findInst $name]
    set snapped [expr {min(ceil($y / $pitch), floor(($bottom + $height - $size) / $pitch)) * $pitch}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($snapped * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + $size + $gap}]
  }
}
stack_column $outer $outer_x MY $margin $core_height
stack_column $inner $inner_x R0 $margin $core_height

# placement blockages
# The SRAM pins crowd the first microns of the channel, so the placer keeps logic out of a strip
# along each pin face. The blockages are soft, because a partial one breaks the row check of the
# detailed placer on every tap and endcap in its rows.
set pin_face 3.0
set outer_face [expr {$outer_x + $sram_width + [lindex $macro_halo 0]}]
set inner_face [expr {$inner_x - [lindex $macro_halo 0]}]
create_blockage -region [list $outer_face $margin [expr {$outer_face + $pin_face}] [expr {$margin + $core_height}]] -soft
create_blockage -region [list [expr {$inner_face - $pin_face}] $margin $inner_face [expr {$margin + $core_height}]] -soft
