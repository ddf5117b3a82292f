# Trunk of clk for the low-power revision, on met3 and met4

source flow/trunk_places.tcl

# The derivative's trunk without its delay stages, and with gates taps. Four
# in five registers sit behind gates, and a gate's flops can spread over
# a few hundred microns, so a gated branch is 0.6 to 1.6 ns deep. Each band's
# gates hang on a gates tap that leaves the trunk ahead of the register taps,
# and the tree stage delays the taps that come early. The west half of the
# middle band holds the deepest branches (the frame table and increment 0),
# so its two gates taps have a root buffer of their own, and the hubs of the
# west a second one. A single root driving them all came 0.3 to 0.5 ns late
# at every tap behind it. The far west has no gates tap, because one behind
# the west hubs came 0.4 ns after the rest, and its gates reach gates_w.
set x12 [expr {($x1 + $x2) / 2}]
set x23 [expr {($x2 + $x3) / 2}]
set trunk [list \
  root       clk       $pin_x $top_y        hub \
  root_w     clk       $pin_x $top_y        hub \
  root_g     clk       $pin_x $top_y        hub \
  core       root      $x2 $top_y           hub \
  north      core      $x2 $north_y         registers \
  gates_n    core      $x2 $north_y         gates \
  centre     core      $x2 $middle_y        registers \
  gates_c    core      $x2 $middle_y        gates \
  middle     core      $x2 $middle_y        hub \
  column_2   middle    $x2 $middle_y        hub \
  pin_2n     column_2  $x2 $north_pin_y     pins \
  pin_2s     column_2  $x2 $south_pin_y     pins \
  to_west    root_w    $x2 $middle_y        hub \
  gates_12   root_g    $x12 $middle_y       gates \
  gates_w    root_g    $x1 $middle_y        gates \
  west       to_west   $x1 $middle_y        hub \
  middle_1   to_west   $x1 $middle_y        registers \
  column_1   west      $x1 $middle_y        hub \
  pin_1n     column_1  $x1 $north_pin_y     pins \
  pin_1s     column_1  $x1 $south_pin_y     pins \
  far_west   west      $x0 $middle_y        hub \
  middle_0   far_west  $x0 $middle_y        registers \
  pin_0n     far_west  $x0 $north_pin_y     pins \
  pin_0s     far_west  $x0 $south_pin_y     pins \
  to_east    root      $x2 $middle_y        hub \
  gates_23   to_east   $x23 $middle_y       gates \
  gates_e    to_east   $x3 $middle_y        gates \
  east       to_east   $x3 $middle_y        hub \
  middle_3   east      $x3 $middle_y        registers \
  pin_3n     east      $x3 $north_pin_y     pins \
  pin_3s     east      $x3 $south_pin_y     pins]

source flow/trunk_build.tcl

# The hubs' wires are routed ahead of the write buses that share their
# channels, so that the buses detour and the trunk does not
if {[info commands route_first] ne ""} {
  route_first $trunk_nets
}
