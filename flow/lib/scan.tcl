# Scan flop swap

# Every DFFHQN becomes the SDFH of its drive, with SE on the scan enable and SI on its own QN until the
# chains are stitched. Flops under the listed instance paths stay plain.
proc swap_scan_flops {scan_enable plain_paths} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master_name -> drive]} {
      continue
    }
    set name [$inst getName]
    set plain 0
    foreach path $plain_paths {
      if {[string first $path/ $name] == 0} {
        set plain 1
      }
    }
    if {$plain} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block $name.qn]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SI] connect [dict get $nets QN]
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  utl::report "Scan swap: $swapped flops to SDFH, $kept plain flops kept in reset synchronizers"
}
