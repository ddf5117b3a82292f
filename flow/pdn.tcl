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
    -offset [ord::dbu_to_microns [expr {$x_lo - $core_xl}]] \
    -pitch 10000 -number_of_straps 1
}

# Regular straps
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 50.0 -offset 25.0

pdngen

# Metal over each bar, 1 um past both macro edges, since the macro's own
# bars stop short of its edges and the straps stop short of the macro
set met4 [[ord::get_db_tech] findLayer met4]
set overhang [ord::microns_to_dbu 1.0]
foreach bar $bars {
  lassign $bar net x_lo x_hi y_lo y_hi
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $met4 $x_lo [expr {$y_lo - $overhang}] $x_hi [expr {$y_hi + $overhang}] STRIPE
}

check_power_grid -net VPWR
check_power_grid -net VGND
