# Trunk of clk from its pin to taps in the channels, on met3 and met4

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

# Macro clock pins by height: clk0 lies near the outer edge of each row
set pin_y {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net && [[$iterm getMTerm] getName] eq "clk0"} {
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

# The trunk: name, driver, place and kind of each buffer. Hubs drive
# buffers only, register taps the flops of their band, pin taps the macro
# clock pins beside them and the gate tap the clock gates' inputs.
#
# The builder puts four levels, about 1.5 ns at the slow corner, below the
# north and centre taps. The delay_ hubs hold back the macro pins and the
# flops of the middle band by whole stages, so that they arrive with those
# leaves on the routed layout.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_y [expr {[$core yMax] - 8000}]
lassign $channel_x x0 x1 x2 x3 x4
set north_pin_y [dict get $pin_y north]
set south_pin_y [dict get $pin_y south]
set trunk [list \
  root      clk       $pin_x $top_y        hub \
  core      root      $x2 $top_y           hub \
  north     core      $x2 $north_y         registers \
  centre    core      $x2 $middle_y        registers \
  gates     core      $gate_x $gate_y      gates \
  middle    core      $x2 $middle_y        hub \
  column_2  middle    $x2 $middle_y        hub \
  delay_2a  column_2  $x2 $middle_y        hub \
  pin_2n    delay_2a  $x2 $north_pin_y     pins \
  pin_2s    delay_2a  $x2 $south_pin_y     pins \
  to_west   root      $x2 $middle_y        hub \
  west      to_west   $x1 $middle_y        hub \
  middle_1  west      $x1 $middle_y        registers \
  column_1  west      $x1 $middle_y        hub \
  delay_1a  column_1  $x1 $middle_y        hub \
  pin_1n    delay_1a  $x1 $north_pin_y     pins \
  pin_1s    delay_1a  $x1 $south_pin_y     pins \
  far_west  west      $x0 $middle_y        hub \
  delay_m0  far_west  $x0 $middle_y        hub \
  middle_0  delay_m0  $x0 $middle_y        registers \
  column_0  far_west  $x0 $middle_y        hub \
  pin_0n    column_0  $x0 $north_pin_y     pins \
  pin_0s    column_0  $x0 $south_pin_y     pins \
  to_east   root      $x2 $middle_y        hub \
  east      to_east   $x3 $middle_y        hub \
  delay_m3  east      $x3 $middle_y        hub \
  middle_3  delay_m3  $x3 $middle_y        registers \
  column_3  east      $x3 $middle_y        hub \
  pin_3n    column_3  $x3 $north_pin_y     pins \
  pin_3s    column_3  $x3 $south_pin_y     pins \
  delay_m4  east      $x4 $middle_y        hub \
  middle_4  delay_m4  $x4 $middle_y        registers]

# Buffers at the nearest site of the row below each place. Each net is
# named after its driver with _out added: a net named exactly like an
# instance is lost when SPEF is read back, since its nodes are taken for
# the instance's pins, and its wires then count for nothing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_nets {}
set taps {}
foreach {name driver x y kind} $trunk {
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$name]
  set net [odb::dbNet_create $block clock_trunk_${name}_out]
  $net setSigType CLOCK
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set row [expr {($y - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set input_net [expr {$driver eq "clk" ? $clock_net : [$block findNet clock_trunk_${driver}_out]}]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  if {$kind eq "hub"} {
    lappend trunk_nets $net
  } else {
    lappend taps [list $net $kind [expr {$x + [$trunk_master getWidth] / 2}] [expr {$y + $row_height / 2}]]
  }
}

# Sinks to the nearest tap of their kind
set tap_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  if {[lsearch -exact $gate_pins $iterm] >= 0} {
    set kind gates
    set box [$inst getBBox]
  } elseif {[[$inst getMaster] isBlock]} {
    set kind pins
    set box [$iterm getBBox]
  } else {
    set kind registers
    set box [$inst getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach tap $taps {
    lassign $tap net tap_kind tap_x tap_y
    if {$tap_kind ne $kind} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
  if {$kind eq "registers"} {
    dict lappend tap_sinks $nearest [list $x $y]
  }
}

# Taps that no sink is nearest to go, with the hubs that only fed them
set removed_nets {}
set pruned 1
while {$pruned} {
  set pruned 0
  foreach {name driver x y kind} $trunk {
    set net [$block findNet clock_trunk_${name}_out]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      lappend removed_nets $net
      odb::dbInst_destroy [$block findInst clock_trunk_$name]
      odb::dbNet_destroy $net
      set pruned 1
    }
  }
}
set taps [lmap tap $taps {expr {[lindex $tap 0] in $removed_nets ? [continue] : $tap}}]
set trunk_nets [lmap net $trunk_nets {expr {$net in $removed_nets ? [continue] : $net}}]

# Register taps move to the middle of their flops
dict for {net points} $tap_sinks {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set inst [[$net getFirstOutput] getInst]
  set x [expr {$sum_x / [llength $points]}]
  set row [expr {($sum_y / [llength $points] - [$core yMin]) / $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}] [expr {[$core yMin] + $row * $row_height}]
}

# Wide wires on met3 and met4
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info commands keep_on_upper_layers] ne ""} {
  keep_on_upper_layers [get_nets [lmap net $trunk_nets {$net getName}]]
}

# Nets for the tree builder: the taps, the clock gates' outputs and the
# other clock. The gate tap drives the gates directly, so that every gated
# branch starts from the same edge.
set tree_nets {}
foreach tap $taps {
  if {[lindex $tap 1] ne "gates"} {
    lappend tree_nets [[lindex $tap 0] getName]
  }
}
foreach iterm $gate_pins {
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
lappend tree_nets timebase_clk
puts "clock trunk: [llength [get_cells clock_trunk_*]] buffers, [llength $taps] taps"
