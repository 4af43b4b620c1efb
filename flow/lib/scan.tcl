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

# Scan chain stitch

# The clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# A buffer between a port and the chain, placed at the port for the legalizer to settle
proc scan_port_buffer {name input output bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Each chain is {scan input, scan output, clock port}. The scan flops of a clock are ordered by clock
# net, each net's in a serpentine over bands of the given height, and shared out among that clock's
# chains. A synchronizer's first stage is followed by its second, so that it feeds no other flop and
# no chain ends on it. SDFH has only QN, so every stage inverts.
proc stitch_scan_chains {chains band} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band_height [expr {round($band * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_port_of [$inst findITerm CLK]] $inst
  }

  foreach clock [lsort -unique [lmap chain $chains {lindex $chain 2}]] {
    if {![dict exists $flops $clock]} {
      utl::error FLW 50 "no scan flop is clocked by $clock"
    }
    set seconds {}
    foreach inst [dict get $flops $clock] {
      set name [$inst getName]
      if {[regexp {^(.*)stage1([^/]*)$} $name -> stem tail]} {
        set second [$block findInst ${stem}stage2$tail]
        if {$second ne "NULL" && [string match SDFH* [[$second getMaster] getName]]} {
          dict set seconds $name $second
        }
      }
    }
    set followers [lmap second [dict values $seconds] {$second getName}]

    # Flops on one clock net share a branch of the tree, so a chain that keeps to it has little skew
    # on its scan paths and needs few hold buffers. The nets are taken from south to north.
    set groups {}
    foreach inst [dict get $flops $clock] {
      if {[$inst getName] in $followers} continue
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {net members} $groups {
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
      }
      lappend ranked [list [expr {$sum / [llength $members]}] $net]
    }

    set units {}
    set total 0
    foreach entry [lsort -real -index 0 $ranked] {
      set keyed {}
      foreach inst [dict get $groups [lindex $entry 1]] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_height}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        set unit [list $inst]
        if {[dict exists $seconds [$inst getName]]} {
          lappend unit [dict get $seconds [$inst getName]]
        }
        lappend units $unit
        incr total [llength $unit]
      }
    }

    set own {}
    foreach chain $chains {
      if {[lindex $chain 2] eq $clock} {
        lappend own $chain
      }
    }
    set share [expr {$total / double([llength $own])}]
    set index 0
    set members {}
    set placed 0
    foreach unit $units {
      lappend members {*}$unit
      incr placed [llength $unit]
      if {$placed >= ($index + 1) * $share - 0.5 && $index < [llength $own] - 1} {
        stitch_chain {*}[lrange [lindex $own $index] 0 1] $members
        set members {}
        incr index
      }
    }
    stitch_chain {*}[lrange [lindex $own $index] 0 1] $members
  }
}

proc stitch_chain {scan_in scan_out members} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $scan_in]
  set out_bterm [$block findBTerm $scan_out]
  set tag [regsub -all {[^A-Za-z0-9]+} $scan_in _]

  set head [odb::dbNet_create $block ${tag}buffered]
  scan_port_buffer ${tag}buffer [$in_bterm getNet] $head $in_bterm
  set previous $head
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port leaves its tie cell, which goes once nothing else reads it.
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  set tail [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9]+} $scan_out _]port]
  $out_bterm connect $tail
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  scan_port_buffer [regsub -all {[^A-Za-z0-9]+} $scan_out _]buffer $previous $tail $out_bterm
  utl::report "Scan chain $scan_in to $scan_out: [llength $members] flops"
}
