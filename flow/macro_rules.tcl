# Legal macros: inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# Rows stop short of the macros, and taps go into what is left
set halo_x 10.12
set halo_y 5.44
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo_x -halo_width_y $halo_y
