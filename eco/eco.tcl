# ECO of the routed block, moving the readout bus to the west slot under tighter port budgets

source flow/setup.tcl
set block [ord::get_db_block]

# The start is timed on the SPEF that sign-off extracts from it, and the port
# budgets count from the mean arrival of the built tree. The SPEF is read
# again once the constraints have asked for arrivals.
source scripts/corner_parasitics.tcl
set start_spef_dir $::env(ECO_START_SPEF_DIR)
read_corner_spefs $start_spef_dir
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_corner_spefs $start_spef_dir
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Placement and connections of every cell before the change
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Fill goes first, so that new cells find room
remove_fillers
set cells_before [cell_states]
set nets_before [net_connections]
set ports_before {}
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict set ports_before [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

global_route -start_incremental

# Moved pins
source eco/pins.tcl

# The cell on each moved port follows its pin, and the diodes of the old
# route go, because they guarded wires that no longer exist
set diode_master sky130_fd_sc_hd__diode_2
set port_cells {}
set diodes 0
foreach port $moved_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $diode_master} {
      odb::dbInst_destroy $inst
      incr diodes
    } else {
      lassign [pin_center $port] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$x - $width / 2}] [expr {$y - 6 * $height}]
      $inst setPlacementStatus PLACED
      lappend port_cells $inst
    }
  }
}
puts "port cells moved: [llength $port_cells], diodes removed: $diodes"
set report [open $report_dir/6_eco_port_cells.txt w]
puts $report [join [lsort -dictionary [lmap inst $port_cells {$inst getName}]] \n]
close $report

# Existing cells stay where they are. Clock tree cells, registers and the
# synchronizer links are untouchable, since the tree and its sinks are frozen.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $port_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells [lsort -unique $clock_cells]]
set_dont_touch [all_registers -cells]
set sync_nets {}
foreach inst [$block getInsts] {
  if {[regexp {\.stage1} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend sync_nets [[[$inst findITerm Q] getNet] getName]
  }
}
set_dont_touch [get_nets $sync_nets]

# Spare cells keep the base's sizes, places and ties: repair neither uses
# nor removes them. The base sets dont_touch too; this holds it on any start.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells] > 0} {
  set_dont_touch $spare_cells
  set_dont_touch [get_nets -quiet spare_*]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $port_cells {
  $inst setPlacementStatus LOCKED
  lappend locked [$inst getName]
}

# Wires of every net whose pins moved
proc destroy_touched_wires {cells_before nets_before ports_before} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set connections [net_connections]
  dict for {name pins} $connections {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {port box} $ports_before {
    set bterm [$block findBTerm $port]
    set now [[lindex [$bterm getBPins] 0] getBBox]
    if {[list [$now xMin] [$now yMin] [$now xMax] [$now yMax]] ne $box} {
      dict set touched [[$bterm getNet] getName] 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "nets touched: [dict size $touched], wires destroyed: $destroyed"
  set ::touched_nets [dict keys $touched]
}

destroy_touched_wires $cells_before $nets_before $ports_before
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repeaters and sizes for the new pin positions and budgets. The last gasp
# of setup repair is left out, since it may change the clock tree. Slews and
# loads keep a fifth in hand, because the detailed routes of the moved
# readout nets come out longer than their global routes (the input of
# port_readout_last reached 1.537 ns against 1.5 without it).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells are legalized
set locked [lmap name $locked {$block findInst $name}]
set locked [lsearch -all -inline -not -exact $locked NULL]
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
# Tie cells, the spares' among them, keep a site free on each side here too
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

destroy_touched_wires $cells_before $nets_before $ports_before
global_route -end_incremental
# The estimate replaces the parasitics of every net, so the untouched ones
# take the start's extracted figures again. This is done only after repair:
# on extracted nets the repair keeps to changes of a few cells, and at the
# pin move it then left the readout paths 0.9 ns short (runs/parasitics.rst).
estimate_parasitics -global_routing
read_corner_spefs $start_spef_dir $::touched_nets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Antennas on the new routes, then the detailed route of what changed
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode_master]]
repair_antennas $diode_master -ratio_margin 30
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1

# Rerouted long nets can break a ratio again: repair and route once more
for {set round 1} {$round <= 3} {incr round} {
  set antenna_violations [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
  if {$antenna_violations == 0} {
    break
  }
  repair_antennas $diode_master -ratio_margin 30
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
}
set diodes_after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode_master]]
puts "diodes added: [expr {$diodes_after - $diodes_before}]"
set report [open $report_dir/6_eco_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $router_violations"

# Fill cells only, as in the base
filler_placement {sky130_fd_sc_hd__fill_*}
global_connect
check_placement
check_power_grid -net VPWR
check_power_grid -net VGND
set antenna_violations [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO"
}

save_stage 6_eco
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $flow_dir/6_eco.v

set ::env(STAGE) 6_eco
set routed 1
source flow/report.tcl
