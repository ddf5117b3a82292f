# Trunk of clk from its pin to taps in the channels, on met3 and met4

source flow/trunk_places.tcl

# The trunk: name, driver, place and kind of each buffer. Hubs drive
# buffers only, register taps the flops of their band, pin taps the macro
# clock pins beside them and the gate tap the clock gates' inputs.
#
# The builder puts four levels, about 1.5 ns at the slow corner, below the
# north and centre taps. The delay_ hubs hold back the macro pins and the
# flops of the middle band by whole stages, so that they arrive with those
# leaves on the routed layout.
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

source flow/trunk_build.tcl
