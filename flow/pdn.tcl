# Power grid: met1 rails and met4 straps, nothing on met5

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# Core grid, whose met4 straps are the supply pins of the block
define_pdn_grid -name core -pins met4 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_connect -grid core -layers {met1 met4}

# Supply bars of the SRAMs, on met4 along their west and east sides. The
# flow's copy of the SRAM abstract draws them out to the macro edges.
set block [ord::get_db_block]
set core_xl [[$block getCoreArea] xMin]
set bars {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met4"} {
          lappend bars [list $net [expr {[$inst_box xMin] + [$box xMin]}] [expr {[$inst_box xMin] + [$box xMax]}] \
            [$inst_box yMin] [$inst_box yMax]]
        }
      }
    }
  }
}

# One strap over each column of bars; the grid stops it at the macro edges.
# These straps are added ahead of the regular ones, because of two straps
# that overlap the grid keeps the first.
set strap_columns {}
foreach bar $bars {
  lassign $bar net x_lo x_hi
  if {[dict exists $strap_columns $x_lo]} {
    continue
  }
  dict set strap_columns $x_lo 1
  add_pdn_stripe -grid core -layer met4 -nets $net \
    -width [ord::dbu_to_microns [expr {$x_hi - $x_lo}]] \
    -offset [ord::dbu_to_microns [expr {($x_lo + $x_hi) / 2 - $core_xl}]] \
    -pitch 10000 -number_of_straps 1
}

# Regular straps
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 50.0 -offset 25.0

pdngen

# Regular straps stop 0.6 um short of a macro, right at its row of signal
# pins, and crowd the way into them. They are pulled back by 4 um, where the
# rows have already stopped, so no via is lost.
set pullback [ord::microns_to_dbu 4.0]
set near [ord::microns_to_dbu 1.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set bar_columns {}
foreach bar $bars {
  lappend bar_columns [lrange $bar 1 2]
}
set straps {}
foreach net_name {VPWR VGND} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
        lappend straps [list $swire $box]
      }
    }
  }
}
set pulled 0
foreach strap $straps {
  lassign $strap swire box
  set over_bar 0
  foreach column $bar_columns {
    lassign $column x_lo x_hi
    if {[$box xMin] < $x_hi && $x_lo < [$box xMax]} {
      set over_bar 1
    }
  }
  if {$over_bar} {
    continue
  }
  set y_lo [$box yMin]
  set y_hi [$box yMax]
  foreach macro $macro_boxes {
    if {[$box xMax] <= [$macro xMin] || [$macro xMax] <= [$box xMin]} {
      continue
    }
    if {abs($y_hi - [$macro yMin]) < $near} {
      set y_hi [expr {$y_hi - $pullback}]
    }
    if {abs($y_lo - [$macro yMax]) < $near} {
      set y_lo [expr {$y_lo + $pullback}]
    }
  }
  if {$y_lo != [$box yMin] || $y_hi != [$box yMax]} {
    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y_lo [$box xMax] $y_hi STRIPE
    odb::dbSBox_destroy $box
    incr pulled
  }
}
puts "straps pulled back from macro edges: $pulled"

# Metal over each bar, 1 um past both macro edges, since the macro's own
# bars stop short of its edges and the straps stop short of the macro
set met4 [[ord::get_db_tech] findLayer met4]
set overhang [ord::microns_to_dbu 1.0]
foreach bar $bars {
  lassign $bar net x_lo x_hi y_lo y_hi
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $met4 $x_lo [expr {$y_lo - $overhang}] $x_hi [expr {$y_hi + $overhang}] STRIPE
}

# Block pins again from the met4 metal as it stands now, since pdngen made
# them from the straps before they were pulled back
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

check_power_grid -net VPWR
check_power_grid -net VGND
