# Placement blockages

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros sorted into their two rows
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

# The placer fills the channels between macro columns with logic, and global
# routing then overflows where they open into the bands. Soft blockages keep
# placement out of the channels beside each macro row, while repair may
# still put buffers there.
set channels 0
dict for {row_bottom macros} $rows {
  set macros [lsort -integer -index 0 $macros]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    lassign [lindex $macros [expr {$index - 1}]] west_xl west_xh row_top
    lassign [lindex $macros $index] east_xl
    set blockage [odb::dbBlockage_create $block $west_xh $row_bottom $east_xl $row_top]
    $blockage setSoft
    incr channels
  }
}
puts "soft blockages over $channels macro channels"

# Low-density strip along the north edge, held for the repeaters of a later ECO
set strip_height [ord::microns_to_dbu 21.76]
set strip [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $strip_height}] [$core xMax] [$core yMax]]
$strip setMaxDensity 30.0
