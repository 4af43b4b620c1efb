# Box list of the loaded database for picture.py: die, macros and their pins, cells by kind, blockages, pins
proc write_boxes {file_name} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set file [open $file_name w]
  set die [$block getDieArea]
  puts $file "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind [expr {[string match fakeram* $name] ? "macro" : "block"}]
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set kind flop
    } elseif {[regexp {^ICG} $name]} {
      set kind clock_gate
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $file "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set box [$iterm getBBox]
          puts $file "macro_pin [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
        }
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file "blockage [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        # pins drawn half a micron wider, so that they show at this scale
        puts $file "pin [expr {[$box xMin] / $dbu - 0.25}] [expr {[$box yMin] / $dbu - 0.25}] [expr {[$box xMax] / $dbu + 0.25}] [expr {[$box yMax] / $dbu + 0.25}]"
      }
    }
  }
  close $file
}
