# Placed-stage reports: timing at SS (setup) and SS and FF (hold), utilization, congestion
source [file dirname [info script]]/setup.tcl

load_stage $build_dir/3_place.odb
read_constraints
source $flow_dir/$block_name/place.tcl
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports

# The worst paths, with their logic depth and the share of cell and wire delay
proc path_summary {count} {
  set lines [list [format "%-8s %6s %6s %6s  %-45s %s" slack cells cell_ps net_ps startpoint endpoint]]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set cells 0
    set cell_delay 0.0
    set net_delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set step [expr {$arrival - [lindex $previous 1]}]
        if {[get_property [lindex $previous 0] is_port] || [get_property $pin is_port] || [get_full_name [get_cells -of_objects [lindex $previous 0]]] ne [get_full_name [get_cells -of_objects $pin]]} {
          set net_delay [expr {$net_delay + $step}]
        } else {
          set cell_delay [expr {$cell_delay + $step}]
          incr cells
        }
      }
      set previous [list $pin $arrival]
    }
    lappend lines [format "%-8.1f %6d %6.0f %6.0f  %-45s %s" [get_property $path_end slack] $cells $cell_delay $net_delay \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return [join $lines \n]
}

sta::redirect_file_begin $reports/place_timing.rpt
puts "$block_name placed, SS setup and SS/FF hold, parasitics estimated from placement"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "\nTen worst setup paths"
puts [path_summary 10]
puts ""
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

sta::redirect_file_begin $reports/place_area.rpt
report_design_area
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string match TAPCELL* [$master getName]] ? "tap" : "cell"}]
  dict incr counts $kind
}
puts "core [expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}] um, instances $counts"
sta::redirect_file_end

# congestion from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion_map.rpt
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/place_timing_groute.rpt
puts "$block_name placed, parasitics from the global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
sta::redirect_file_end

source $flow_dir/lib/boxes.tcl
write_boxes $reports/3_place.boxes
