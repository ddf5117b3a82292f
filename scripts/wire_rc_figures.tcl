# Resistance and capacitance per routed micron of signal and clock nets
#
#   openroad -no_init -exit scripts/wire_rc_figures.tcl
# with FIGURES_DEF (a routed layout), FIGURES_SPEF (its extraction at one
# corner), FIGURES_SDC and the kit's files set as in the Makefile.

foreach variable {FIGURES_DEF FIGURES_SPEF FIGURES_SDC TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB SRAM_LIB} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(FIGURES_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock network as the timer sees it
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Total capacitance and resistance of each net in the SPEF
set names {}
set figures {}
set spef [open $::env(FIGURES_SPEF)]
set section ""
while {[gets $spef line] >= 0} {
  if {[string match {\*NAME_MAP} $line]} {
    set section map
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id cap]} {
    set net [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
    set res 0.0
    set section net
  } elseif {$line eq "*RES"} {
    set section res
  } elseif {[string match {\*CAP} $line] || [string match {\*CONN} $line]} {
    set section net
  } elseif {$line eq "*END"} {
    dict set figures [string map {\\ {}} $net] [list $cap $res]
    set section ""
  } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> id name]} {
    dict set names $id $name
  } elseif {$section eq "res" && [llength $line] == 4} {
    set res [expr {$res + [lindex $line 3]}]
  }
}
close $spef

# Nets that carry a clock, named by their drivers
set clock_nets {}
set clock_drivers [get_pins -hierarchical -filter "direction == output" *]
foreach clock [all_clocks] {
  lappend clock_drivers {*}[get_property $clock sources]
}
foreach pin $clock_drivers {
  if {[sta::is_clock $pin]} {
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net eq "NULL"} {
        continue
      }
      dict set clock_nets [string map {\\ {}} [get_full_name $net]] 1
    }
  }
}

proc net_kind {name} {
  if {![dict exists $::clock_nets $name]} {
    return signal
  }
  if {[string match clock_trunk_* $name]} {
    return trunk
  }
  if {[string match *leaf* $name]} {
    return leaf
  }
  return tree
}

# Routed length of a net on each layer. A segment's shape reaches half its
# width past each end, so its length is the long side less the short one.
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
proc routed_length {wire} {
  set lengths {}
  $::walker begin $wire
  while {[$::walker getNextPath $::path]} {
    while {[$::walker getNextShape $::shape]} {
      set box [$::shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$::shape cget -layer] getName] [expr {abs($dx - $dy)}]
    }
  }
  return $lengths
}
set layers {met1 met2 met3 met4}

set kinds {signal trunk leaf tree}
foreach kind $kinds {
  foreach field {nets length hpwl cap res} {
    dict set totals $kind $field 0
  }
  foreach layer $layers {
    dict set on_layer $kind $layer 0
  }
}
set missing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  set kind [net_kind $name]
  if {![dict exists $figures $name]} {
    incr missing
    continue
  }
  lassign [dict get $figures $name] cap res
  set length 0.0
  dict for {layer part} [routed_length [$net getWire]] {
    set part [expr {$part / $dbu}]
    set length [expr {$length + $part}]
    if {[dict exists $on_layer $kind $layer]} {
      dict set on_layer $kind $layer [expr {[dict get $on_layer $kind $layer] + $part}]
    }
  }
  if {$length <= 0} {
    continue
  }

  # Pin box, for the ratio of routed length to half perimeter
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set x0 {}
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x0 eq ""} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set hpwl [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]

  dict set totals $kind nets [expr {[dict get $totals $kind nets] + 1}]
  foreach field {length hpwl cap res} {
    dict set totals $kind $field [expr {[dict get $totals $kind $field] + [set $field]}]
  }
}

# Table, in fF and ohm per routed micron
proc row {label nets length hpwl cap res} {
  puts [format "%-8s %6d %10.1f %8.3f %8.3f %8.2f" $label $nets [expr {$length / 1000.0}] \
    [expr {$length / $hpwl}] [expr {1000.0 * $cap / $length}] [expr {$res / $length}]]
}
puts "figures: [file tail $::env(FIGURES_SPEF)] on $::env(FIGURES_DEF), $missing routed nets without SPEF"
puts [format "%-8s %6s %10s %8s %8s %8s" kind nets length_mm by_hpwl fF_um ohm_um]
foreach kind $kinds {
  dict with totals $kind {
    row $kind $nets $length $hpwl $cap $res
  }
}
set clock {nets 0 length 0 hpwl 0 cap 0 res 0}
foreach kind {trunk leaf tree} {
  foreach field {nets length hpwl cap res} {
    dict set clock $field [expr {[dict get $clock $field] + [dict get $totals $kind $field]}]
  }
}
dict with clock {
  row clock $nets $length $hpwl $cap $res
}

# Share of each kind's length by layer
puts [format "%-8s %s" layers [join [lmap layer $layers {format %7s $layer}] ""]]
foreach kind $kinds {
  set length [dict get $totals $kind length]
  puts [format "%-8s %s" $kind [join [lmap layer $layers {
    format %6.1f%% [expr {100.0 * [dict get $on_layer $kind $layer] / $length}]
  }] ""]]
}

# Figures in the timer's units (kohm and pF per micron)
foreach {label values} [list signal [dict get $totals signal] clock $clock] {
  dict with values {
    puts [format "WIRE_RC %s -resistance %.4e -capacitance %.4e" $label [expr {$res / $length / 1000.0}] \
      [expr {$cap / $length}]]
  }
}
