# Placement steps of the low-power revision, called by the placement stage

# Macro clock gates at their pins
# Each macro gate drives one macro clock pin, so it is locked just outside
# the macro beside that pin before global placement, and the spare groups
# then cover it like any other logic cell. Port 0's gate lies on the west
# side and port 1's on the east side, at the height of the pin.
proc hook_before_placement {} {
  global macro_gates
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macro_gates {}
  foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      set macro [$load getInst]
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set pin [$load getBBox]
      set box [$macro getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 2000 - [[$inst getMaster] getWidth]}]
      } else {
        set x [expr {[$box xMax] + 2000}]
      }
      set row [expr {($pin_y - [$core yMin]) / $row_height}]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}] \
        [expr {[$core yMin] + $row * $row_height}]
      $inst setPlacementStatus LOCKED
      lappend macro_gates $inst
    }
  }
  puts "macro gates: [llength $macro_gates] locked at their pins"
}

# Free again for legalization once the spare groups stand
proc hook_before_repair {} {
  global macro_gates
  foreach inst $macro_gates {
    $inst setPlacementStatus PLACED
  }
}
