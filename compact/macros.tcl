# SRAM rows of the compact outline, with channels and bands sized from net counts

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xl [ord::dbu_to_microns [$core xMin]]
set core_yl [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_xl}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_yl}]
set site_width 0.46
set row_height 2.72

set macro_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# Column edges from the west margin and the three channels; the east
# margin takes what is left
set west_margin $::env(MACRO_WEST_UM)
set column_x {}
set x [expr {$core_xl + $west_margin}]
foreach gap [concat $::env(MACRO_GAPS_UM) 0] {
  lappend column_x $x
  set x [expr {$x + $macro_width + $gap}]
}
set east_margin [expr {$core_xl + $core_width - $x}]
if {$east_margin < 0} {
  error "the columns overrun the core by [format %.2f [expr {-$east_margin}]] um"
}

# Rows from the south strip and middle channel heights; the north band
# takes what is left
lassign $::env(MACRO_BANDS_UM) south_height middle_height
set set1_y [expr {$core_yl + $south_height}]
set set0_y [expr {$set1_y + $macro_height + $middle_height}]
set north_height [expr {$core_yl + $core_height - $set0_y - $macro_height}]
if {$north_height < 0} {
  error "the rows overrun the core by [format %.2f [expr {-$north_height}]] um"
}
puts [format "macro margins: west %.2f east %.2f, bands: south %.2f middle %.2f north %.2f um" \
  $west_margin $east_margin $south_height $middle_height $north_height]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Set 0 is mirrored about the x axis and set 1 is not, so both read ports
# face the middle channel.
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro_master} {
    continue
  }
  if {![regexp {u_set([01])_bank([0-3])} [$inst getName] -> set_index bank]} {
    error "SRAM instance [$inst getName] is not of a set and bank"
  }
  set x [snap [lindex $column_x $bank] $core_xl $site_width]
  set y [snap [expr {$set_index == 0 ? $set0_y : $set1_y}] $core_yl $row_height]
  set orientation [lindex $::env(MACRO_ORIENTATIONS) $set_index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

source flow/macro_rules.tcl
