# Session setup shared by every stage

set flow_dir [file normalize [file dirname [file dirname [info script]]]]
set root_dir [file dirname $flow_dir]
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file $root_dir/constraints/$block_name.$mode.sdc
set_thread_count $::env(THREADS)

# Each block names its SRAMs, hardened blocks and their views here.
set block_lefs {}
set block_libs {}
source $flow_dir/$block_name/setup.tcl

proc kit_libs {corner} {
  global lib_dir
  set libs {}
  foreach vt {LVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $libs
}

proc read_kit_lefs {} {
  global platform_dir block_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# Kit cells come first, so that the session's units are the kit's ps and fF.
proc read_libs {} {
  global block_libs
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    # An entry is a file, or -min or -max and a file for the early or late analysis alone.
    foreach lib [dict get $block_libs $corner] {
      read_liberty -corner $corner {*}$lib
    }
  }
}

# Only the logic flavour grows. RVT stays for the clock gate, the taps and the port driver of the constraints.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDFL* DHL* DLL*}
}

proc load_netlist {netlist} {
  global block_name platform_dir
  read_kit_lefs
  read_libs
  read_verilog $netlist
  link_design $block_name
  restrict_cells
  source $platform_dir/setRC.tcl
}

proc load_stage {odb} {
  global platform_dir
  read_db $odb
  read_libs
  restrict_cells
  source $platform_dir/setRC.tcl
}

proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
}

# The stages that change the netlist leave the scan enable free. Under the case analysis of the
# functional mode, port buffering and repair would skip its net (1,858 pins in a bank), and the shift
# paths would get no repair.
proc read_flow_constraints {} {
  read_constraints
  unset_case_analysis [get_ports scan_en]
}

# Cells that a stage adds (port buffers, repair, tree) join the supply nets before the database is saved.
proc write_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
}

# Hold is repaired in two rounds. With the scan enable free, every path gets the small shift margin: the
# scan input of an unstitched flop reads its own output, where a margin for the top serves nothing and
# cost 840 buffers in a bank. The functional paths then get the full margin under the mode's case analysis.
proc repair_hold {} {
  global hold_margin shift_hold_margin
  repair_timing -hold -hold_margin $shift_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  unset_case_analysis [get_ports scan_en]
}
