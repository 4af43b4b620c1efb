# Flat timing of sdiv_engine and its four banks in OpenSTA, one mode (MODE) at one corner (CORNER)

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set bank_dir $::env(BANK_DIR)
set out_dir $::env(OUT_DIR)
set session $out_dir/${mode}_$corner
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set sram_masters {fakeram_256x64 fakeram7_128x64}
file mkdir $out_dir

foreach file [list $top_dir/6_final.v $top_dir/6_final.spef $bank_dir/6_final.v $bank_dir/6_final.spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input $file"
  }
}

# libraries
# The kit groups are those of kit_libs in flow/lib/setup.tcl. The SLVT groups are added when a netlist
# uses them. The bank's own timing view is never read, since the bank is timed from its netlist.
set flavours {LVT RVT}
foreach netlist [list $top_dir/6_final.v $bank_dir/6_final.v] {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  if {[regexp {_ASAP7_75t_SL\s} $text] && "SLVT" ni $flavours} {
    lappend flavours SLVT
  }
}
unset text
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners $corner
foreach flavour $flavours {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# netlists
read_verilog $top_dir/6_final.v
read_verilog $bank_dir/6_final.v
link_design -no_black_boxes sdiv_engine
foreach bank $banks {
  set cells [get_cells -quiet $bank/*]
  if {![llength $cells]} {
    error "$bank is not linked to the bank netlist"
  }
}

# parasitics
proc spef_design {file} {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    error "$file has no *DESIGN line"
  }
  return $design
}

foreach {file design} [list $top_dir/6_final.spef sdiv_engine $bank_dir/6_final.spef sdiv_bank] {
  if {[spef_design $file] ne $design} {
    error "$file holds [spef_design $file], not $design"
  }
}
read_spef $top_dir/6_final.spef
foreach bank $banks {
  read_spef -path $bank $bank_dir/6_final.spef
}

# annotation
# A driver without loads (an unused input port, a spare output) has no wire to extract, so it is listed
# apart and not counted. Every other driver must be annotated in full. Both count lines of the report are
# required, so that a change of its format stops the run instead of passing it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set loadless {}
set section ""
set listed {whole 0 partial 0}
set counted {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    dict set counted $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict incr listed $section
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$section eq "whole" && $pin ne ""
        && [llength [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all]] <= 1} {
      lappend loadless $name
    } else {
      lappend unannotated $name
    }
  }
}
if {[dict size $counted] != 2 || [dict get $counted whole] != [dict get $listed whole]
    || [dict get $counted partial] != [dict get $listed partial]} {
  error "report_parasitic_annotation gave an unexpected report"
}
set channel [open $session.annotation.rpt w]
puts $channel "sdiv_engine flat parasitics: $top_dir/6_final.spef, and $bank_dir/6_final.spef on [join $banks {, }]"
puts $channel $annotation
puts $channel "Drivers without loads, not counted: [llength $loadless]"
foreach name $loadless {
  puts $channel " $name"
}
puts $channel "Drivers unannotated in whole or in part: [llength $unannotated]"
foreach name $unannotated {
  puts $channel " $name"
}
close $channel

# constraints
set ::clock_tree_built 1
read_sdc $root_dir/constraints/sdiv_engine.$mode.sdc

# OpenSTA 3.1.0 passes no rising edge through the kit's ICG cells while their SE pin is held at 1, so in
# the shift mode every register behind a clock gate would go untimed. The scan enable is held at 1 on
# the scan flops alone, and the gates' SE pins are left free. SE opens every gate in shift, so the clock
# takes the same CLK to GCLK arc either way.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend scan_enables [get_pins [get_full_name $cell]/SE]
    }
  }
  if {![llength $scan_enables]} {
    error "no scan flop found for the shift mode"
  }
  set_case_analysis 1 $scan_enables
}

# SRAM derates
# The SRAMs have a typical view only. The bank constraints derate them by 10% each way, and the same
# derate is set here on their instances, since the bank constraints are not read in this session.
set srams {}
foreach bank $banks {
  set found 0
  foreach cell [get_cells $bank/*] {
    if {[get_property $cell ref_name] in $sram_masters} {
      lappend srams $cell
      incr found
    }
  }
  if {!$found} {
    error "$bank holds none of the SRAMs $sram_masters"
  }
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_propagated_clock [all_clocks]

# slack
# Each path is written out as soon as it is found, since the next search frees the path ends of the last.
set report_options {-format full_clock_expanded -fields {slew capacitance fanout hierarchical} -digits 1}
sta::parse_report_path_options flat_timing report_options full_clock_expanded 1

proc worst_paths {side args} {
  set ranked {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    sta::redirect_string_begin
    sta::report_path_end $end
    lappend ranked [list [get_property $end slack] [sta::redirect_string_end]]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 4]
}

proc worst_slack_of {ranked} {
  if {![llength $ranked]} {
    return "-"
  }
  return [format %.1f [lindex $ranked 0 0]]
}

set sides [dict get {SS {max min} FF {min}} $corner]
set side_name {max setup min hold}
set figures {}
set paths {}
foreach side $sides {
  set ranked [worst_paths $side]
  dict set figures $side wns [worst_slack_of $ranked]
  dict set figures $side tns [format %.1f [total_negative_slack -$side]]
  dict set paths $side all $ranked
  set inside {}
  foreach bank $banks {
    set cells [get_cells $bank/*]
    lappend inside {*}[worst_paths $side -from $cells -to $cells]
  }
  set inside [lrange [lsort -real -index 0 $inside] 0 4]
  dict set figures $side inside [worst_slack_of $inside]
  dict set paths $side inside $inside
  set across [worst_paths $side -through [get_pins [lmap bank $banks {string cat $bank /*}]]]
  dict set figures $side across [worst_slack_of $across]
  dict set paths $side across $across
}

set channel [open $session.rpt w]
puts $channel "sdiv_engine flat timing, $mode mode, $corner corner, extracted parasitics (ps)"
puts $channel "Libraries: [join $flavours {, }] groups of the kit, and [join $sram_masters {, }]"
# The constraints place the port budgets against the register nearest the mean clock arrival, which here
# is the mean of the whole engine, banks included.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $channel "Port budgets of $clock against $pin"
}
puts $channel ""
puts $channel [format "%-6s %10s %10s %14s %16s" check wns tns inside_banks across_boundary]
foreach side $sides {
  puts $channel [format "%-6s %10s %10s %14s %16s" [dict get $side_name $side] {*}[dict values [dict get $figures $side]]]
}
foreach side $sides {
  foreach {group title} {all "" inside " inside a bank" across " across a bank boundary"} {
    puts $channel "\n[string totitle [dict get $side_name $side]]: worst paths$title\n"
    if {![llength [dict get $paths $side $group]]} {
      puts $channel "no paths"
    }
    foreach entry [dict get $paths $side $group] {
      puts $channel [lindex $entry 1]
    }
  }
}
close $channel

# clock arrival
# The arrival of each register clock pin is taken midway between early and late, as the per-level
# reports take it, from the clock arrival procedures that the constraints load for their port budgets.
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "the constraints did not load the clock arrival procedures"
}
proc region_of {name} {
  global banks
  set top [lindex [split $name /] 0]
  return [expr {$top in $banks ? $top : "spine"}]
}

set groups {}
set clocked {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set kind [expr {[get_property [$pin instance] ref_name] in $sram_masters ? "SRAMs" : "registers"}]
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    dict lappend groups [list $clock [region_of [get_full_name $pin]] $kind] $time
    dict lappend groups [list $clock engine all] $time
    dict set clocked [get_full_name $pin] 1
  }
}
if {![dict size $groups]} {
  error "no register clock pin has a propagated clock arrival"
}

# A register clock pin that no active clock edge reaches is left untimed, so it fails the run. OpenSTA
# 3.1.0 drops the rising edge through the kit's ICG cells when their SE pin is held at 1, as it is in
# the shift mode, since it disables the unconditional CLK to GCLK arc for a conditional one that has
# the falling edge only.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $clocked $name]} {
    dict lappend unclocked [region_of $name] $name
  }
}
set unclocked_count [tcl::mathop::+ 0 {*}[lmap names [dict values $unclocked] {llength $names}]]

set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  set region [region_of [get_full_name $pin]]
  if {![dict exists $slews $region] || $slew > [lindex [dict get $slews $region] 0]} {
    dict set slews $region [list $slew [get_full_name $pin]]
  }
}
if {![dict size $slews]} {
  error "no pin of the clock network found"
}

sta::redirect_file_begin $session.clock.rpt
puts "sdiv_engine flat clock tree, $mode mode, $corner corner (ps)"
puts "\nArrival at the register and SRAM clock pins"
puts [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" clock region kind pins min mean max spread]
foreach key [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] [lindex $values 0] $mean \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
puts "\nLargest slew on the clock network"
puts [format "%-8s %8s  %s" region slew pin]
set largest 0.0
foreach region [lsort [dict keys $slews]] {
  lassign [dict get $slews $region] slew pin
  set largest [expr {max($largest, $slew)}]
  puts [format "%-8s %8.1f  %s" $region $slew $pin]
}
puts [format "%-8s %8.1f" engine $largest]
puts "\nRegister clock pins without a clock arrival: $unclocked_count"
foreach region [lsort [dict keys $unclocked]] {
  set names [dict get $unclocked $region]
  puts [format "%-8s %6d  %s" $region [llength $names] [lindex $names 0]]
}
sta::redirect_file_end

# verdict
# The summary line is written last. The driver reads a session without it as one that stopped early.
set failures {}
if {[llength $unannotated]} {
  lappend failures unannotated
}
if {$unclocked_count} {
  lappend failures unclocked
}
foreach side $sides {
  set wns [dict get $figures $side wns]
  if {$wns eq "-" || $wns < 0} {
    lappend failures [dict get $side_name $side]
  }
}
set verdict [expr {[llength $failures] ? "FAIL:[join $failures ,]" : "PASS"}]
set line [list $mode $corner]
foreach side {max min} {
  foreach figure {wns tns} {
    lappend line [expr {[dict exists $figures $side] ? [dict get $figures $side $figure] : "-"}]
  }
}
lappend line [dict get $figures min inside] [dict get $figures min across] [llength $unannotated] $unclocked_count $verdict
set channel [open $session.summary w]
puts $channel [join $line " "]
close $channel
