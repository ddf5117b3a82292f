# Block pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# North edge pins stand on met2 tracks
set north_layer met2
set north_pitch 0.46
set north_offset 0.23
proc north_pin {port x} {
  global north_layer north_pitch north_offset die_height
  set x [expr {$north_offset + round(($x - $north_offset) / $north_pitch) * $north_pitch}]
  place_pin -pin_name $port -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
}

# Ports of each slot group, bits in ascending order
proc slot_ports {group} {
  set ports {}
  if {[regexp {^lane([0-3])$} $group -> lane]} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend ports "lane${lane}_data\[$bit\]"
    }
    lappend ports lane${lane}_valid lane${lane}_ready
  } elseif {$group eq "readout"} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend ports "readout_data\[$bit\]"
    }
    lappend ports readout_valid readout_last readout_ready
  } elseif {$group ne "free"} {
    error "unknown pin slot $group"
  }
  return $ports
}

# Six equal slots, west to east, from the slot list
set slots $::env(PIN_SLOTS)
if {[llength $slots] != 6} {
  error "the north edge takes six slots, not [llength $slots]"
}
set slot_width [expr {$die_width / 6.0}]
for {set slot 0} {$slot < 6} {incr slot} {
  set ports [slot_ports [lindex $slots $slot]]
  set count [llength $ports]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {($slot + ($index + 0.5) / $count) * $slot_width}]
    north_pin [lindex $ports $index] $x
  }
}

# Core clock and reset at the middle of the north edge
north_pin clk [expr {$die_width / 2.0 - 1.38}]
north_pin rst_n [expr {$die_width / 2.0 + 1.38}]

# West edge, north to south, on met3 tracks
set west_ports {cardiac_trigger respiratory_trigger timebase_clk timebase_rst_n}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend west_ports "scan_in\[$chain\]"
}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend west_ports "scan_out\[$chain\]"
}
lappend west_ports scan_en test_mode
set west_pitch [expr {$die_height / ([llength $west_ports] + 1)}]
set index 0
foreach port $west_ports {
  incr index
  set y [expr {0.34 + round(($die_height - $index * $west_pitch - 0.34) / 0.68) * 0.68}]
  place_pin -pin_name $port -layer met3 -location [list 0 $y] -force_to_die_boundary
}
