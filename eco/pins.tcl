# North edge pins from the ECO's slot list. Only ports whose position changes
# are placed again, so every pin of an unchanged slot keeps its exact shape.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Ports of a slot group by query, bits in ascending order
proc group_ports {group} {
  if {[regexp {^lane[0-3]$} $group]} {
    set bus ${group}_data
    set tail [list ${group}_valid ${group}_ready]
  } elseif {$group eq "readout"} {
    set bus readout_data
    set tail {readout_valid readout_last readout_ready}
  } elseif {$group eq "free"} {
    return {}
  } else {
    error "unknown pin slot $group"
  }
  set bits [lsort -dictionary [lmap port [get_ports "$bus\[*\]"] {get_full_name $port}]]
  if {[llength $bits] != 32} {
    error "$bus has [llength $bits] bits"
  }
  foreach port $tail {
    if {[llength [get_ports $port]] != 1} {
      error "no port $port"
    }
  }
  return [concat $bits $tail]
}

proc pin_center {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_shapes {} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}

set pins_before [pin_shapes]

# Six equal slots, west to east, on met2 tracks at the pitch of the base
set slots $::env(PIN_SLOTS)
if {[llength $slots] != 6} {
  error "the north edge takes six slots, not [llength $slots]"
}
set pitch 0.46
set offset 0.23
set slot_width [expr {$die_width / 6.0}]
set moved_ports {}
for {set slot 0} {$slot < 6} {incr slot} {
  set ports [group_ports [lindex $slots $slot]]
  set count [llength $ports]
  for {set index 0} {$index < $count} {incr index} {
    set port [lindex $ports $index]
    set x [expr {($slot + ($index + 0.5) / $count) * $slot_width}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    if {[lindex [pin_center $port] 0] != [ord::microns_to_dbu $x]} {
      place_pin -pin_name $port -layer met2 -location [list $x $die_height] -force_to_die_boundary
      lappend moved_ports $port
    }
  }
}
puts "pins moved: [llength $moved_ports]"

# Nothing but the moved ports may change
set pins_after [pin_shapes]
foreach port [dict keys $pins_before] {
  if {$port ni $moved_ports && [dict get $pins_before $port] ne [dict get $pins_after $port]} {
    error "pin $port changed outside the moved slots"
  }
}
