# Spare cells of a layout: groups, ties, distances and utilization
#
# Run by the place-and-route tool (make spare-report, eco-spare-report) with
# SPARE_DB set to a database, or with SPARE_DEF set to a DEF and the kit's
# LEF files in TECH_LEF, CELL_LEF and SRAM_LEF. SPARE_LIMIT_UM is the largest
# distance allowed from a logic cell to its nearest group (150 um unless set).
#
# Spares are found by name alone: spare_g<group>_<kind>_<index>, and the tie
# cell spare_g<group>_tie with its nets spare_g<group>_tie_lo and _tie_hi.
# Every failure is listed, and the run exits 1 if there is one: a group
# whose cells differ from the mix, a spare input that is open or not on its
# group's tie LO, a spare on a scan chain, a spare without dont_touch (the
# database holds it, a DEF does not), or a logic cell farther from every
# group than the limit. A spare whose output drives a net is in use: it is
# listed and its inputs are not held to the tie.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# The mix of every group: kind and count, the tie cell included
set mix {xor2_2 2 xnor2_2 2 nand2_2 1 nand4_2 1 nor2_2 1 nor4_2 1 a21oi_2 1 mux2_2 1 inv_2 1 buf_4 1 diode_2 1 conb_1 1}
set mix_cells 0
foreach {kind count} $mix {
  incr mix_cells $count
}
set limit [expr {[info exists ::env(SPARE_LIMIT_UM)] ? $::env(SPARE_LIMIT_UM) : 150.0}]

if {[info exists ::env(SPARE_DB)]} {
  read_db $::env(SPARE_DB)
  set source $::env(SPARE_DB)
  set held_dont_touch 1
} elseif {[info exists ::env(SPARE_DEF)]} {
  foreach variable {TECH_LEF CELL_LEF SRAM_LEF} {
    read_lef $::env($variable)
  }
  read_def $::env(SPARE_DEF)
  set source $::env(SPARE_DEF)
  set held_dont_touch 0
  puts "NOTE a DEF holds no dont_touch: that check is left out"
} else {
  puts "FAIL neither SPARE_DB nor SPARE_DEF is set"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "spare_report: $source"

# Cells by kind: spares by group, logic cells, all other placed cells
set not_logic {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*|diode|conb|decap|fill|tapvpwrvgnd)_\d+$}
set groups {}
set logic {}
set repeaters {}
set cells 0
set cell_area 0.0
set spare_area 0.0
set other_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  if {[$master isBlock]} {
    set other_area [expr {$other_area + $area}]
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {__tapvpwrvgnd_\d+$} [$master getName]]} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {__(decap|fill)_\d+$} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[regexp {^spare_g(\d+)_} $name -> group]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group [list $inst {*}$centre]
  } elseif {[regexp $not_logic [$master getName]]} {
    lappend repeaters [list $inst {*}$centre]
  } else {
    lappend logic [list $inst {*}$centre]
  }
}

# Bands from the macro rows: north band, set 0 row (its channels beside the
# columns), middle channel, set 1 row, south strip
set rows [lsort -unique -integer -decreasing [lmap box $macros {lindex $box 1}]]
if {[llength $rows] != 2} {
  fail "the macros stand in [llength $rows] rows, not two"
  set rows [list [$core yMax] [$core yMin]]
}
set row_top {}
foreach box $macros {
  dict set row_top [lindex $box 1] [lindex $box 3]
}
lassign $rows set0_bottom set1_bottom
set set0_top [dict get $row_top $set0_bottom]
set set1_top [dict get $row_top $set1_bottom]
proc band {y} {
  global set0_bottom set0_top set1_bottom set1_top
  set y [ord::microns_to_dbu $y]
  if {$y >= $set0_top} {
    return north
  } elseif {$y >= $set0_bottom} {
    return set0_channels
  } elseif {$y >= $set1_top} {
    return middle
  } elseif {$y >= $set1_bottom} {
    return set1_channels
  }
  return south
}
set bands {north set0_channels middle set1_channels south}

# Groups: the mix, the ties, dont_touch, and no scan
set centres {}
set spare_count 0
set used {}
set spread_max 0.0
dict for {group members} $groups {
  set kinds {}
  set tie_lo NULL
  set sx 0.0
  set sy 0.0
  foreach member $members {
    lassign $member inst x y
    dict incr kinds [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set lo [$inst findITerm LO]
      set tie_lo [$lo getNet]
    }
  }
  incr spare_count [llength $members]
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  dict set centres $group [list $cx $cy]
  foreach member $members {
    lassign $member inst x y
    set spread [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$spread > $spread_max} {
      set spread_max $spread
    }
  }
  set expected [dict create {*}$mix]
  if {[lsort -stride 2 [dict get $expected]] ne [lsort -stride 2 $kinds]} {
    fail "group $group holds [lsort -stride 2 $kinds], not the mix $mix"
  }
  if {$tie_lo eq "NULL"} {
    fail "group $group has no tie cell driving a LO net"
  }
  foreach member $members {
    set inst [lindex $member 0]
    set name [$inst getName]
    if {$held_dont_touch && ![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    if {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isSequential]} {
      fail "$name is a flop"
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_g*_tie_* [[$iterm getNet] getName]]} {
        set in_use 1
      }
    }
    if {$in_use} {
      lappend used $name
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL"} {
        # No pin of a spare on a scan net: a scan port, or a flop's scan pins
        if {[llength [$net getBTerms]] > 0 && [regexp {^scan_} [[lindex [$net getBTerms] 0] getName]]} {
          fail "$name/$pin is on the scan port net [$net getName]"
        }
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getName] in {SCD SCE}} {
            fail "$name/$pin is on the scan net [$net getName]"
            break
          }
        }
      }
      if {![$iterm isInputSignal] || $in_use} {
        continue
      }
      if {$net eq "NULL"} {
        fail "$name/$pin is open"
      } elseif {$net ne $tie_lo} {
        fail "$name/$pin is on [$net getName], not on its group's tie LO"
      }
    }
  }
}
set group_count [dict size $groups]
puts "spare groups $group_count"
puts "spare cells $spare_count ([expr {$group_count * $mix_cells}] for $group_count whole groups of $mix_cells)"
puts [format "spare share %.2f %% of %d cells (%.2f %% of the cell area)" \
  [expr {100.0 * $spare_count / max($cells, 1)}] $cells [expr {100.0 * $spare_area / max($cell_area, 1)}]]
puts [format "spare group spread %.1f um (largest distance of a cell from its group's centre)" $spread_max]
puts "spares in use [llength $used]"
foreach name $used {
  puts "spare in use $name"
}

# Spacing: each group's distance to its nearest other group
set spacings {}
dict for {group centre} $centres {
  set best 1e30
  dict for {other point} $centres {
    if {$other ne $group} {
      set best [expr {min($best, abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1]))}]
    }
  }
  lappend spacings $best
}
if {[llength $spacings] > 1} {
  set spacings [lsort -real $spacings]
  puts [format "spare group spacing to the nearest group: least %.1f um, median %.1f um, largest %.1f um" \
    [lindex $spacings 0] [lindex $spacings [expr {[llength $spacings] / 2}]] [lindex $spacings end]]
}

# Groups per band
set per_band {}
foreach name $bands {
  dict set per_band $name 0
}
dict for {group centre} $centres {
  dict incr per_band [band [lindex $centre 1]]
}
puts "spare groups per band [join [lmap name $bands {format %s=%d $name [dict get $per_band $name]}] {, }]"

# Distance from each cell to the nearest group's centre, rectilinear
proc nearest {x y} {
  set best 1e30
  set best_group ""
  dict for {group centre} $::centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set best_group $group
    }
  }
  return [list $best $best_group]
}
proc distances {cells label} {
  global limit bands
  set values {}
  set by_band {}
  set worst {}
  foreach cell $cells {
    lassign $cell inst x y
    lassign [nearest $x $y] distance group
    lappend values $distance
    dict lappend by_band [band $y] $distance
    lappend worst [list $distance [$inst getName] $x $y $group]
  }
  if {[llength $values] == 0} {
    puts "$label: no cells"
    return 0
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set largest [lindex $sorted end]
  set p95 [lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  puts [format "%s: %d cells, nearest group largest %.1f um, 95th percentile %.1f um, mean %.1f um, beyond %.0f um %d" \
    $label $count $largest $p95 $mean $limit [llength [lmap value $sorted {expr {$value > $limit ? 1 : [continue]}}]]]
  foreach name $bands {
    if {[dict exists $by_band $name]} {
      set band_sorted [lsort -real [dict get $by_band $name]]
      puts [format "%s: %-13s %6d cells, largest %.1f um" $label $name [llength $band_sorted] [lindex $band_sorted end]]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
    lassign $entry distance name x y group
    puts [format "%s: far %.1f um %s at (%.1f, %.1f), group %s" $label $distance $name $x $y $group]
  }
  return $largest
}
set largest [distances $logic "logic cells"]
distances $repeaters "repeaters (information)"
if {$largest > $limit} {
  fail [format "logic cells lie farther than %.0f um from every group (largest %.1f um)" $limit $largest]
}

# The compare of the metal-only revision lands at each mapper's stage-2
# range flop: the groups within the limit of it
foreach inst [$block getInsts] {
  if {[regexp {^u_mapper([0-3])\.s2_in_range} [$inst getName]]} {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set near {}
    dict for {group centre} $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance <= $limit} {
        lappend near [list $group $distance]
      }
    }
    set near [lsort -real -index 1 $near]
    puts [format "mapper flop %s at (%.1f, %.1f): %d groups within %.0f um, nearest %s" [$inst getName] $x $y \
      [llength $near] $limit [join [lmap entry [lrange $near 0 2] {format "g%s %.1f um" {*}$entry}] {, }]]
  }
}

# The compare takes about 6 xor2, 6 xnor2, two nor4 and two nand4 in each
# lane, the xor2 and xnor2 of three groups: each mapper, nearest first,
# takes the three nearest groups that no other mapper took
set mapper_groups {}
set taken {}
foreach lane {0 1 2 3} {
  foreach inst [$block getInsts] {
    if {![regexp "^u_mapper${lane}\\.s2_in_range" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set near {}
    dict for {group centre} $centres {
      if {![dict exists $taken $group]} {
        lappend near [list $group [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
      }
    }
    set chosen [lrange [lsort -real -index 1 $near] 0 2]
    foreach entry $chosen {
      dict set taken [lindex $entry 0] $lane
    }
    puts [format "mapper %d takes %s, farthest %.1f um" $lane \
      [join [lmap entry $chosen {format g%s [lindex $entry 0]}] {, }] [lindex [lindex $chosen end] 1]]
  }
}

# Utilization: cells, taps and macros over the core, with and without spares
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "utilization with spares %.2f %%, without %.2f %%" \
  [expr {100.0 * ($cell_area + $other_area) / $core_area}] [expr {100.0 * ($cell_area - $spare_area + $other_area) / $core_area}]]

if {[llength $failures] > 0} {
  puts "spare_report: [llength $failures] failures in $source"
  exit 1
}
puts "spare_report: $source passes"
