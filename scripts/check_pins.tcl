# Pins of the base and ECO abstracts: lanes, clk and rst_n unchanged, readout
# bus in the east slot of the base and in the west slot of the ECO
#
# tclsh scripts/check_pins.tcl BASE.lef ECO.lef

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/check_pins.tcl BASE.lef ECO.lef"
  exit 2
}

source [file join [file dirname [info script]] lef_abstract.tcl]

lassign [read_abstract [lindex $argv 0]] base_width base_height base_pins
lassign [read_abstract [lindex $argv 1]] eco_width eco_height eco_pins
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {$base_width != $eco_width || $base_height != $eco_height} {
  fail "die $base_width x $base_height in the base, $eco_width x $eco_height in the ECO"
}

# Fixed pins
set fixed {clk rst_n}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend fixed "lane${lane}_data\[$bit\]"
  }
  lappend fixed lane${lane}_valid lane${lane}_ready
}
set same 0
foreach pin $fixed {
  if {![dict exists $base_pins $pin] || ![dict exists $eco_pins $pin]} {
    fail "$pin missing"
  } elseif {[lsort [dict get $base_pins $pin]] ne [lsort [dict get $eco_pins $pin]]} {
    fail "$pin moved: [dict get $base_pins $pin] in the base, [dict get $eco_pins $pin] in the ECO"
  } elseif {[llength [dict get $base_pins $pin]] == 0} {
    fail "$pin has no shape"
  } else {
    incr same
  }
}
puts "fixed pins unchanged: $same of [llength $fixed]"

# Readout group on the north edge, within one sixth of the width
set readout {readout_valid readout_last readout_ready}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend readout "readout_data\[$bit\]"
}
proc check_slot {label pins width height slot} {
  upvar readout readout
  set left [expr {$slot * $width / 6.0}]
  set right [expr {($slot + 1) * $width / 6.0}]
  set inside 0
  foreach pin $readout {
    if {![dict exists $pins $pin] || [llength [dict get $pins $pin]] == 0} {
      fail "$label: $pin missing"
      continue
    }
    foreach shape [dict get $pins $pin] {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 < $left || $x1 > $right || abs($y1 - $height) > 0.001} {
        fail "$label: $pin at $x0 $y0 $x1 $y1 is outside the north edge slot $left to $right"
      } else {
        incr inside
      }
    }
  }
  puts "$label: readout shapes in slot $slot: $inside"
}
check_slot base $base_pins $base_width $base_height 5
check_slot ECO $eco_pins $eco_width $eco_height 0

if {$failures > 0} {
  puts "check_pins: $failures failures"
  exit 1
}
puts "check_pins: passed"
