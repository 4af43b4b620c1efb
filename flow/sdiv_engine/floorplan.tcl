# sdiv_engine outline and banks: two bank columns at the west and east edges, the spine between them

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# outline
# Across: bank, plain channel, spine, plain channel, bank. Down: a pin zone of whole rows at the north
# and south edges, which the supply straps stop short of, and a plain channel between the bank rows.
set bank_master [[ord::get_db] findMaster sdiv_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set side_channel 5.0
set spine_width 40.0
set row_channel 6.0
set pin_zone [expr {4 * $row_height}]
set die_width [expr {ceil((2 * ($bank_width + $side_channel) + $spine_width) / $site_width) * $site_width}]

# bank rows
# A copy turned R0 or MY keeps its pins on the M4 and M6 tracks when it stands on a multiple of both
# pitches. A copy mirrored about its horizontal axis (MX, R180) does when its top edge lies at twice
# the track offset of each layer. The south row takes the first such height above the pin zone, and
# the north row the first one past the row channel.
source $flow_dir/lib/tracks.tcl
proc aligned_y {lowest height mirrored} {
  global pin_tracks
  set y [expr {round($lowest * 1000)}]
  set top [expr {round($height * 1000)}]
  while 1 {
    set aligned 1
    dict for {layer track} $pin_tracks {
      set offset [expr {round([dict get $track offset] * 1000)}]
      set pitch [expr {round([dict get $track pitch] * 1000)}]
      if {($mirrored ? $y + $top - 2 * $offset : $y) % $pitch} {
        set aligned 0
      }
    }
    if {$aligned} {
      return [expr {$y / 1000.0}]
    }
    incr y
  }
}
set south_y [aligned_y $pin_zone $bank_height 1]
set north_y [aligned_y [expr {$south_y + $bank_height + $row_channel}] $bank_height 0]
set core_top [expr {$pin_zone + ceil(($north_y + $bank_height - $pin_zone) / $row_height) * $row_height}]
set die_height [expr {$core_top + $pin_zone}]
utl::report [format "Outline: banks %.3f x %.3f um at %.3f and %.3f um, die %.3f x %.3f um" \
  $bank_width $bank_height $south_y $north_y $die_width $die_height]
initialize_floorplan -die_area "0 0 $die_width $die_height" -site asap7sc7p5t \
  -core_area "0 $pin_zone $die_width $core_top"
make_routing_tracks

# banks
# Each copy is turned so that its pin edge faces the spine.
set east_x [expr {$die_width - $bank_width}]
foreach {name x y orientation} [list \
    u_bank0 0.0 $north_y R0 \
    u_bank1 $east_x $north_y MY \
    u_bank2 0.0 $south_y MX \
    u_bank3 $east_x $south_y R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}


# south stations
# The south row lies at the far end of the spine from the ingress and the AHB port. Left to the placer,
# its write and table stations stay up to 300 um north of the row, beside the logic that loads them, and
# the bank inputs arrive up to 350 ps after the clock against a budget of 200. Each is fenced beside
# the pins that it drives on the south banks.
set spine_left [expr {round(($bank_width + $side_channel) * $dbu)}]
set spine_right [expr {round(($die_width - $bank_width - $side_channel) * $dbu)}]
foreach {station prefix} {u_write_xbar/u_station_south wr_ u_table_bus/u_station_south_request tbl_} {
  set low 1000000000
  set high 0
  foreach iterm [[$block findInst u_bank2] getITerms] {
    if {[string match $prefix* [[$iterm getMTerm] getName]]} {
      set low [expr {min($low, [[$iterm getBBox] yMin])}]
      set high [expr {max($high, [[$iterm getBBox] yMax])}]
    }
  }
  set name [string map {/ .} $station]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $spine_left $low $spine_right $high
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $station/ [$inst getName]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  utl::report [format "Fence %s: %d cells, %.1f to %.1f um" $station $count [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# clk reset synchronizer
# Its output gates ing_ready at the north edge and egr_valid and tx_valid at the south edge within the
# cycle. Placed beside the clock pin at the north edge, it missed the transmit budget by 17 ps at global
# route, over the 400 um to the south edge. Its two flops are fenced at the middle of the spine.
set centre_x [expr {($spine_left + $spine_right) / 2}]
set centre_y [expr {round(($south_y + $bank_height + $row_channel / 2) * $dbu)}]
set half_width [expr {round(3.0 * $dbu)}]
set half_height [expr {round(1.0 * $dbu)}]
set region [odb::dbRegion_create $block u_reset_sync]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] \
  [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}]
set group [odb::dbGroup_create $region u_reset_sync]
set count 0
foreach inst [$block getInsts] {
  if {[string first u_reset_sync/ [$inst getName]] == 0 && [string match DFF* [[$inst getMaster] getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count != 2} {
  utl::error FLW 60 "u_reset_sync holds $count flops, not 2"
}
utl::report [format "Fence u_reset_sync: %d flops at %.1f, %.1f um" $count [expr {$centre_x / double($dbu)}] \
  [expr {$centre_y / double($dbu)}]]
