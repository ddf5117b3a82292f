# Clock trunk from its table: buffers, sinks to taps, wide wires and the
# nets for the tree builder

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

# Sinks to the nearest tap of their kind. With CLOCK_GATE_TAPS = sinks a
# gate of a macro pin goes to the pin taps, and any other gate to the gates
# taps, or to the register taps where the trunk has no gates tap.
set register_gate_kind registers
foreach {name driver x y kind} $trunk {
  if {$kind eq "gates"} {
    set register_gate_kind gates
  }
}
set tap_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  if {[lsearch -exact $gate_pins $iterm] >= 0 && $::env(CLOCK_GATE_TAPS) eq "sinks"} {
    set kind $register_gate_kind
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set kind pins
      }
    }
    set box [$inst getBBox]
  } elseif {[lsearch -exact $gate_pins $iterm] >= 0} {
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
# other clock. The one gates tap of the released trunks drives the gates
# directly, so that every gated branch starts from the same edge. The gates
# taps of a trunk with CLOCK_GATE_TAPS = sinks serve a band each and get a
# tree.
set tree_nets {}
foreach tap $taps {
  if {[lindex $tap 1] ne "gates" || $::env(CLOCK_GATE_TAPS) eq "sinks"} {
    lappend tree_nets [[lindex $tap 0] getName]
  }
}
foreach iterm $gate_pins {
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
lappend tree_nets timebase_clk
puts "clock trunk: [llength [get_cells clock_trunk_*]] buffers, [llength $taps] taps"
