# Routes the metal-only change's nets in a scratch session, with every other net held

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $::env(NUM_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $flow_dir/6_metal_patched.def
source $::env(PNR_HOOK)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set source [open $flow_dir/6_metal_nets.txt]
set change_nets [split [string trim [read $source]] \n]
close $source
foreach name $change_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "change net $name is not in the patched DEF"
  }
  dict set changing $name 1
}

# The router may move any wire that it loads, and wires of type FIXED stall
# it, so every other net becomes a special net whose shapes are special wires.
# Clock nets and the supply grid keep their wiring exactly that way.

set held {}
set held_shapes 0

set shape [odb::dbShape]
set shapes [wire_shape_iterator]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changing [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "held nets: [llength $held], with $held_shapes shapes"

# Only the change's nets are left to route. New wire near a clock wire adds
# coupling to it in the extraction: on met3 and met4, beside the trunk, 13 fF
# moved clock arrivals by up to 46 ps. The new wire therefore keeps to met1
# and met2, and the wire that a net had stays where it was.
set_routing_layers -signal met1-met4 -clock met1-met4
keep_on_met1_met2 [get_nets $change_nets]
global_route -critical_nets_percentage 0 -verbose

# Spare cells at a fault of the route, for the next round of the choice
proc shut_in_spares {boxes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMin] <= $x1 && [$cell xMax] >= $x0 && [$cell yMin] <= $y1 && [$cell yMax] >= $y0} {
        lappend found [$inst getName]
        break
      }
    }
  }
  set out [open $::flow_dir/6_metal_shut_in.txt w]
  puts $out [join $found \n]
  close $out
  return $found
}
file delete $flow_dir/6_metal_shut_in.txt

# The router's own antenna cure may add cells, so it is left out here and the
# result is checked in the finishing session. A spare whose pins the held
# wires shut in (DRT-0073) or crowd is a wrong choice, and the next round
# takes another.
detailed_route -no_timing -skip_antennas -output_drc $report_dir/6_metal_route_drc.rpt -verbose 1
set report [open $report_dir/6_metal_route_drc.rpt]
set text [read $report]
close $report
set router_violations [regexp -all -line {^violation type} $text]
puts "router violations: $router_violations"
if {$router_violations > 0} {
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  puts "spares at the violations: [shut_in_spares $boxes]"
  error "$router_violations router violations on the change's nets"
}

set unrouted {}
foreach name $change_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "nets left without wiring: $unrouted"
}
# Held nets go out bare, since only the change's nets are spliced back and a
# router patch is no special wire that DEF can hold
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $flow_dir/6_metal_routed.def
