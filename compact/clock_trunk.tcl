# Trunk of clk for the compact outline, on met3 and met4

source flow/trunk_places.tcl

# The same structure as the base's trunk, with stages set for the shorter
# distances. The north band's flops lie closest to the clock pin, and with
# the base's trunk they came 0.7 ns ahead of the median sink (run C4), so
# two delay_ hubs hold them back; the centre tap and the pins of column 2
# get one each. The east margin has no rows, so no tap goes there.
set trunk [list \
  root      clk       $pin_x $top_y        hub \
  core      root      $x2 $top_y           hub \
  delay_n1  core      $x2 $north_y         hub \
  delay_n2  delay_n1  $x2 $north_y         hub \
  north     delay_n2  $x2 $north_y         registers \
  delay_c   core      $x2 $middle_y        hub \
  centre    delay_c   $x2 $middle_y        registers \
  gates     core      $gate_x $gate_y      gates \
  middle    core      $x2 $middle_y        hub \
  column_2  middle    $x2 $middle_y        hub \
  delay_2a  column_2  $x2 $middle_y        hub \
  delay_2b  delay_2a  $x2 $middle_y        hub \
  pin_2n    delay_2b  $x2 $north_pin_y     pins \
  pin_2s    delay_2b  $x2 $south_pin_y     pins \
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
  pin_3s    column_3  $x3 $south_pin_y     pins]

source flow/trunk_build.tcl

# The hubs' wires are routed ahead of the write buses that share their
# channels, so that the buses detour and the trunk does not. The taps' nets
# are left out, because the trees below them take over their settings.
if {[info commands route_first] ne ""} {
  route_first $trunk_nets
}
