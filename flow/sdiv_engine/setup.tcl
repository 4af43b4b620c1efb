# sdiv_engine views and sizes

# The banks are hardened blocks, seen through the views written from their placed database. The SRAM
# libraries are read too, for the derates that the constraints set on them inside the banks.
set bank_views $root_dir/build/sdiv_bank/views
lappend block_lefs $bank_views/sdiv_bank.lef
foreach corner {SS FF TT} {
  dict lappend block_libs $corner $bank_views/sdiv_bank_$corner.lib
  foreach master {fakeram_256x64 fakeram7_128x64} {
    dict lappend block_libs $corner $lib_dir/$master.lib
  }
}
