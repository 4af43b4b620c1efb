# sdiv_bank views and sizes

set sram_masters {fakeram_256x64 fakeram7_128x64}
foreach master $sram_masters {
  lappend block_lefs $platform_dir/lef/$master.lef
  foreach corner {SS FF TT} {
    dict lappend block_libs $corner $lib_dir/$master.lib
  }
}

# floorplan
# 726 rows make 196.02 um, the 189.6 um of a column of SRAMs and four gaps of 1.6 um. The port strip
# between the inner column and the pins holds the port registers and the read data multiplexer.
set core_rows 726
set utilization 0.56
set port_strip 14.0
set macro_halo {1.5 1.0}

