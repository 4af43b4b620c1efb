# Final timing of one mode (MODE) at SS, TT and FF on the extracted parasitics
source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/clock.tcl

load_stage $build_dir/6_final.odb
set ::clock_tree_built 1
# One read_spef for each corner: a single one leaves the other corners on estimates.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_constraints
file mkdir $build_dir/reports

# worst slack and total negative slack of one corner, in ps
proc slack_figures {corner side} {
  set worst ""
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

sta::redirect_file_begin $build_dir/reports/final_$mode.rpt
puts "$block_name final, $mode mode, extracted parasitics"
puts [format "%-6s %10s %10s %10s %10s" corner setup_ws setup_tns hold_ws hold_tns]
foreach corner $corners {
  puts [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner {*}[slack_figures $corner max] {*}[slack_figures $corner min]]
}
puts "\nInsertion delay at the register clock pins (ps)"
foreach clock [all_clocks] {
  puts "[get_name $clock]:"
  clock_latency_report [get_name $clock]
}
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end
