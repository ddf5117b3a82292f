# Outline, rows and tracks

set block [ord::get_db_block]

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the starting utilization and aspect ratio, on whole rows and sites
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set site_width 0.46
set row_height 2.72
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]

# The derivation, reported beside the outline that is used
set derived_rows $rows
set derived_sites $sites

# The outline frozen at RTL freeze, which the Makefile sets, overrides the
# computed one
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Die margin of whole sites and rows, for the pins and the edge of the grid
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal met1-met4 -clock met1-met4

set summary [open $report_dir/floorplan.txt w]
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "derived_core_rows $derived_rows"
puts $summary "derived_core_sites $derived_sites"
puts $summary "core_rows $rows"
puts $summary "core_sites $sites"
puts $summary "core_um [format %.2f $core_width] [format %.2f $core_height]"
puts $summary "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $summary
