# Pin sides, layers and order of two abstracts of different outlines
#
# tclsh scripts/compare_pin_order.tcl REFERENCE.lef NEW.lef
#
# Every pin must stand on the same edge and layer in both, and the pins of
# each edge must come in the same order along it. Exits 1 otherwise.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/compare_pin_order.tcl REFERENCE.lef NEW.lef"
  exit 2
}

source [file join [file dirname [info script]] lef_abstract.tcl]

# Edge, layer and place along the edge of each pin's first shape
proc read_pins {path} {
  lassign [read_abstract $path] width height shapes
  set pins {}
  dict for {pin pin_shapes} $shapes {
    if {[llength $pin_shapes] == 0} {
      error "$path: pin $pin has no shape"
    }
    lassign [lindex $pin_shapes 0] layer x0 y0 x1 y1
    if {abs($y1 - $height) < 0.001} {
      set edge north
      set along [expr {($x0 + $x1) / 2.0}]
    } elseif {abs($y0) < 0.001} {
      set edge south
      set along [expr {($x0 + $x1) / 2.0}]
    } elseif {abs($x0) < 0.001} {
      set edge west
      set along [expr {($y0 + $y1) / 2.0}]
    } elseif {abs($x1 - $width) < 0.001} {
      set edge east
      set along [expr {($y0 + $y1) / 2.0}]
    } else {
      set edge inside
      set along 0
    }
    dict set pins $pin [list $edge $layer $along]
  }
  if {[dict size $pins] == 0} {
    error "$path: no pins"
  }
  return $pins
}

set reference [read_pins [lindex $argv 0]]
set new [read_pins [lindex $argv 1]]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Edge and layer of each pin. The supply pins are the grid's straps, which
# follow each outline's own macro columns.
set edges {}
dict for {pin place} $reference {
  lassign $place edge layer along
  if {$pin in {VPWR VGND}} {
    continue
  }
  if {![dict exists $new $pin]} {
    fail "pin $pin is missing from [lindex $argv 1]"
    continue
  }
  lassign [dict get $new $pin] new_edge new_layer
  if {$new_edge ne $edge || $new_layer ne $layer} {
    fail "pin $pin is on the $new_edge edge in $new_layer, not the $edge edge in $layer"
    continue
  }
  dict lappend edges $edge $pin
}
dict for {pin place} $new {
  if {$pin ni {VPWR VGND} && ![dict exists $reference $pin]} {
    fail "pin $pin is new in [lindex $argv 1]"
  }
}

# Order along each edge
dict for {edge pins} $edges {
  set reference_order [lmap entry [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [dict get $reference $pin] 2]}]] {lindex $entry 0}]
  set new_order [lmap entry [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [dict get $new $pin] 2]}]] {lindex $entry 0}]
  if {$reference_order ne $new_order} {
    set index 0
    while {[lindex $reference_order $index] eq [lindex $new_order $index]} {
      incr index
    }
    fail "the $edge edge's order differs from position $index: [lindex $new_order $index] where [lindex $reference_order $index] stands"
  } else {
    puts "$edge edge: [llength $pins] pins in the same order"
  }
}

if {$failures > 0} {
  puts "compare_pin_order: $failures differences"
  exit 1
}
puts "compare_pin_order: [lindex $argv 1] has the pins of [lindex $argv 0] on the same edges, layers and order"
