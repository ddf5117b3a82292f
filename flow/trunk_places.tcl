# Places of the clock trunk: macro rows and columns, channels, pin heights
# and the clock gates' centre

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [$block findNet clk]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Macro rows and columns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_boxes {}
set column_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set row_boxes [$box yMin] [list [$box yMin] [$box yMax]]
  dict set column_boxes [$box xMin] [list [$box xMin] [$box xMax]]
}
set rows [lmap key [lsort -integer [dict keys $row_boxes]] {dict get $row_boxes $key}]
set columns [lmap key [lsort -integer [dict keys $column_boxes]] {dict get $column_boxes $key}]
if {[llength $rows] != 2 || [llength $columns] != 4} {
  error "clock trunk: expected two macro rows of four columns"
}
set south_row_top [lindex $rows 0 1]
lassign [lindex $rows 1] north_row_bottom north_row_top

# Bands between the rows, and channels beside the columns
set middle_y [expr {($south_row_top + $north_row_bottom) / 2}]
set north_y [expr {($north_row_top + [$core yMax]) / 2}]
set channel_x [list [expr {([$core xMin] + [lindex $columns 0 0]) / 2}]]
for {set index 1} {$index < [llength $columns]} {incr index} {
  lappend channel_x [expr {([lindex $columns [expr {$index - 1}] 1] + [lindex $columns $index 0]) / 2}]
}
lappend channel_x [expr {([lindex $columns end 1] + [$core xMax]) / 2}]

# Macro clock pins by height: clk0 lies near the outer edge of each row.
# Behind clock gates no clk0 is on clk, so CLOCK_PIN_HEIGHTS = terminals
# takes every macro's clk0 terminal, whatever its net.
set pin_y {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set on_clock [expr {$::env(CLOCK_PIN_HEIGHTS) eq "terminals" || [$iterm getNet] eq $clock_net}]
    if {$on_clock && [[$iterm getMTerm] getName] eq "clk0"} {
      set box [$iterm getBBox]
      dict set pin_y [expr {[$box yMin] > $middle_y ? "north" : "south"}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

# Clock gates' centre
set gate_pins {}
set gate_x 0
set gate_y 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
    set box [$inst getBBox]
    incr gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set gate_x [expr {$gate_x / max(1, [llength $gate_pins])}]
set gate_y [expr {$gate_y / max(1, [llength $gate_pins])}]

# Clock pin, top of the trunk and the pin taps' heights
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_y [expr {[$core yMax] - 8000}]
lassign $channel_x x0 x1 x2 x3 x4
set north_pin_y [dict get $pin_y north]
set south_pin_y [dict get $pin_y south]
