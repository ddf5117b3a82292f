# laypnr settings, sourced by flow/setup.tcl

# Wire estimates from sky130A's extraction rules at the slow corner
set_extraction_rules_file $::env(RC_RULES)

# The tree builder trades skew for timing unless a limit bounds it. The
# skew budget is 0.6 ns, and the rest is left for routing.
set tree_options {-max_skew 0.3}

# Nets into the SRAM inputs are kept to met1 to met3 up to the pin, because a
# long met4 run ahead of a macro pin breaks the antenna ratio and the router's
# own check judges these pins more leniently than check_antennas.
proc keep_below_met4 {nets} {
  set_net_routing -layers met1-met3 $nets
}

# The clock trunk's nets run on met3 and met4, whose wires the estimate
# takes, and keep off met1 and met2 between their ends
proc keep_on_upper_layers {nets} {
  set_net_routing -layers met3-met4 $nets
}

# Nets with a length cap route ahead of all others and give way last. The
# cap is the net's pin box half-perimeter with room for a detour, so it
# ranks the nets without bending them.
proc route_first {nets} {
  foreach net $nets {
    set x_lo ""
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {$x_lo eq ""} {
        lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x_lo y_lo x_hi y_hi
      } else {
        set x_lo [expr {min($x_lo, [$pin xMin])}]
        set y_lo [expr {min($y_lo, [$pin yMin])}]
        set x_hi [expr {max($x_hi, [$pin xMax])}]
        set y_hi [expr {max($y_hi, [$pin yMax])}]
      }
    }
    set length [expr {1.5 * [ord::dbu_to_microns [expr {($x_hi - $x_lo) + ($y_hi - $y_lo)}]] + 100.0}]
    set_net_routing -max_length $length [get_nets [$net getName]]
  }
}

# The metal-only change's new wire keeps to met1 and met2, away from the
# clock trunk on met3 and met4
proc keep_on_met1_met2 {nets} {
  set_net_routing -layers met1-met2 $nets
}

# An iterator over the shapes of a net's wire, which OpenROAD's Tcl does not
# offer: begin WIRE, then next SHAPE until it returns 0
proc wire_shape_iterator {} {
  return [odb::dbWireShapeItr]
}
