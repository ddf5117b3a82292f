# Trunk of clk for the low-power revision, on met3 and met4

source flow/trunk_places.tcl

# Macro clock gates at their pins
# Each gate drives one macro clock pin, so it is placed just outside the
# macro beside that pin, and the pin tap of its column drives it. The cells
# are legalized with the rest at the end of the stage.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_gates 0
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set pin [$load getBBox]
    set box [$macro getBBox]
    set terminal_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set terminal_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$terminal_x - [$box xMin] < [$box xMax] - $terminal_x} {
      set x [expr {[$box xMin] - 2000 - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + 2000}]
    }
    set row [expr {($terminal_y - [$core yMin]) / $row_height}]
    $gate setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $gate setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}] \
      [expr {[$core yMin] + $row * $row_height}]
    incr macro_gates
  }
}
puts "clock trunk: $macro_gates macro gates placed at their pins"

# The derivative's trunk without its delay stages, and with gates taps. Nearly
# three in four registers now sit behind gates whose flops spread over a few
# hundred microns, so a gated branch is 0.6 to 1.5 ns deep. Each band's
# gates hang on a gates tap that leaves the trunk one stage ahead of the
# register taps, and the tree stage delays the taps that come early.
set trunk [list \
  root       clk       $pin_x $top_y        hub \
  core       root      $x2 $top_y           hub \
  north      core      $x2 $north_y         registers \
  gates_n    core      $x2 $north_y         gates \
  centre     core      $x2 $middle_y        registers \
  gates_c    core      $x2 $middle_y        gates \
  middle     core      $x2 $middle_y        hub \
  column_2   middle    $x2 $middle_y        hub \
  pin_2n     column_2  $x2 $north_pin_y     pins \
  pin_2s     column_2  $x2 $south_pin_y     pins \
  to_west    root      $x2 $middle_y        hub \
  gates_w    to_west   $x1 $middle_y        gates \
  west       to_west   $x1 $middle_y        hub \
  middle_1   west      $x1 $middle_y        registers \
  column_1   west      $x1 $middle_y        hub \
  pin_1n     column_1  $x1 $north_pin_y     pins \
  pin_1s     column_1  $x1 $south_pin_y     pins \
  far_west   west      $x0 $middle_y        hub \
  middle_0   far_west  $x0 $middle_y        registers \
  gates_fw   west      $x0 $middle_y        gates \
  pin_0n     far_west  $x0 $north_pin_y     pins \
  pin_0s     far_west  $x0 $south_pin_y     pins \
  to_east    root      $x2 $middle_y        hub \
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
