# sdiv_engine repair round on the routed database: slew and capacitance, setup, then hold at SS and FF

# The port budgets count from the mean clock arrival, which reads right only once the SPEF is in.
read_flow_constraints
source $flow_dir/$block_name/place.tcl
# The bank hold budgets take the boundary nets' extracted delays (flow/sdiv_engine/clock.tcl).
if {[file exists $build_dir/4_cts.budgets.sdc]} {
  refresh_boundary_wires $build_dir/4_cts.budgets.sdc
}

# The reroute that follows moves slews and slacks by up to 14 ps (route-4 left 3 pins 2 to 10 ps over
# the 320 ps limit and one path 3.8 ps short after a round at 10% and 10 ps), hence the wider margins.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_hold

# tie nets under port names
# Stitching gives each scan output port a net of its own and leaves the port's old net, still named
# scan_out[N], on a tie cell that synthesis shares with the station resets. write_verilog would join
# that net to the port, so it gets a name of its own.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]tie
    utl::report "ECO: net [$net getName] renamed $name, apart from its port"
    $net rename $name
  }
}
