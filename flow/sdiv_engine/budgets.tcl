# Flow-side budget at the bank inputs
# Each bank is built for inputs that arrive 200 ps after the clock edge, from a station at its row.
# With the period alone, the placer leaves a station beside its source, up to 300 um from the row. So
# placement and repair hold the driver of every bank input to 190 ps, which leaves 10 ps for the last
# wire. The bound ends at the driver because one on the bank pin would add the bank's own setup to it.
# Sign-off times these paths to the period.
set bank_drivers {}
foreach pin [get_pins -of_objects [get_cells {u_bank0 u_bank1 u_bank2 u_bank3}] -filter "direction == input"] {
  if {![regexp {/(clk|scan_en|scan_in\[[0-9]+\])$} [get_full_name $pin]]} {
    lappend bank_drivers {*}[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
}
set_max_delay 190 -to $bank_drivers
