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
