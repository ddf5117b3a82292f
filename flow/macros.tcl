# SRAM rows, taps and keep-outs

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xl [ord::dbu_to_microns [$core xMin]]
set core_yl [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_xl}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_yl}]
set site_width 0.46
set row_height 2.72

# Macros by master, set and bank by instance name
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set master [[lindex $srams 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Bands from south to north: south strip, set 1, middle channel, set 0, north band.
# The free height is shared 140:300:450, as the bands of the plan.
set free_height [expr {$core_height - 2 * $macro_height}]
set south_height [expr {$free_height * 140.0 / 890.0}]
set middle_height [expr {$free_height * 300.0 / 890.0}]
set set1_y [expr {$core_yl + $south_height}]
set set0_y [expr {$set1_y + $macro_height + $middle_height}]

# Columns with channels of 150 um, centred in the core
set channel 150.0
set column_margin [expr {($core_width - 4 * $macro_width - 3 * $channel) / 2.0}]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

foreach inst $srams {
  set name [$inst getName]
  if {![regexp {u_set([01])_bank([0-3])} $name -> set_index bank]} {
    error "SRAM instance $name is not of a set and bank"
  }
  set x [snap [expr {$core_xl + $column_margin + $bank * ($macro_width + $channel)}] $core_xl $site_width]
  if {$set_index == 0} {
    # Set 0 is mirrored, so its read port faces the middle channel.
    set y [snap $set0_y $core_yl $row_height]
    set orientation MX
  } else {
    set y [snap $set1_y $core_yl $row_height]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

source flow/macro_rules.tcl
