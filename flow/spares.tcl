# Spare cells: groups of gates in the base layers for metal-only revisions
#
# Sourced by flow/place.tcl after the timing-driven pass of global placement,
# which then calls place_spares ahead of repair and top_up_spares after it.
# Each group holds the same mix of 14 cells around one point, every input
# tied to the group's conb_1 LO, every output open, and no flop. The points
# cover the placed logic: a greedy cover in which a group serves at most
# spare_capacity cells within spare_radius, so that dense logic gets more
# groups than sparse logic, and every logic cell has a group within the
# radius. Logic cells are cells with a logic function: gates, flops and
# clock gates, not the repeaters, inverters, diodes and ties that repair and
# the tree spread along wires. Detailed placement legalizes the groups later,
# with the rest, and spares are dont_touch, so repair neither uses, resizes
# nor removes them.
#
# Names: spare_g<group>_<kind>_<index> (spare_g17_xor2_1), the tie cell
# spare_g<group>_tie and its nets spare_g<group>_tie_lo and _tie_hi. Scripts
# find the spares by these names alone (scripts/spare_report.tcl).

# The mix: master and count. conb_1 is added to each group as its tie cell.
set spare_mix {
  sky130_fd_sc_hd__xor2_2  2
  sky130_fd_sc_hd__xnor2_2 2
  sky130_fd_sc_hd__nand2_2 1
  sky130_fd_sc_hd__nand4_2 1
  sky130_fd_sc_hd__nor2_2  1
  sky130_fd_sc_hd__nor4_2  1
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__mux2_2  1
  sky130_fd_sc_hd__inv_2   1
  sky130_fd_sc_hd__buf_4   1
  sky130_fd_sc_hd__diode_2 1
}
set spare_tie_master sky130_fd_sc_hd__conb_1

# Radius of the cover in um, below the 150 um of the check, since
# legalization and the cells that repair adds later move the figures. The
# distance is rectilinear, as a wire runs.
if {![info exists spare_radius]} {
  set spare_radius 125.0
}
# Capacity: the placed cells that one group serves at most. Where the logic
# is dense, a group then serves a smaller disc and more groups follow. With
# the cover of the sparse logic this gives about 70 groups, 4 to 5% of the
# routed block's cells (repair adds about a fifth to the placed cells).
if {![info exists spare_capacity]} {
  set spare_capacity 400
}
set spare_bin 10.0

# Kind of a master for the instance names: sky130_fd_sc_hd__xor2_2 -> xor2
proc spare_kind {master} {
  regsub {^sky130_fd_sc_hd__} $master {} kind
  regsub {_\d+$} $kind {} kind
  return $kind
}

# Logic cells: standard cells with a logic function, gates, flops and clock
# gates, and their centres in um. Repeaters and inverters, which repair and
# the tree put along wires anywhere in the block, diodes, tie cells, taps,
# fill, macros and the spares themselves are left out.
set spare_not_logic {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*|diode|conb|decap|fill|tapvpwrvgnd)_\d+$}
proc spare_logic_points {} {
  spare_index_rows
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]
        || [regexp $::spare_not_logic [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points {*}[spare_on_rows [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

# Global placement leaves some cells over the macros, where no row runs, and
# legalization moves them to a row beside the macro. Where two sides lie
# nearly as far, either may take the cell, so the cover takes it on both.
proc spare_index_rows {} {
  global spare_rows spare_row_base spare_row_height
  set spare_rows {}
  set spare_row_base 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set spare_row_height [ord::dbu_to_microns [$box dy]]
    set spare_row_base [expr {min($spare_row_base, [ord::dbu_to_microns [$box yMin]])}]
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([ord::dbu_to_microns [$box yMin]] - $spare_row_base) / $spare_row_height))}]
    dict lappend spare_rows $index [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}

proc spare_on_rows {x y} {
  global spare_rows spare_row_base spare_row_height
  set row [expr {int(floor(($y - $spare_row_base) / $spare_row_height))}]
  if {[dict exists $spare_rows $row]} {
    foreach span [dict get $spare_rows $row] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        return [list [list $x $y]]
      }
    }
  }
  # The nearest row point on each side: north, south, and along the row
  set sides {}
  set best 1e30
  for {set step 0} {$step * $spare_row_height < 1.25 * $best + 20.0} {incr step} {
    foreach other [lsort -unique [list [expr {$row - $step}] [expr {$row + $step}]]] {
      if {![dict exists $spare_rows $other]} {
        continue
      }
      set row_y [expr {$spare_row_base + ($other + 0.5) * $spare_row_height}]
      foreach span [dict get $spare_rows $other] {
        lassign $span xl xh
        set row_x [expr {min(max($x, $xl + 2.0), $xh - 2.0)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        set side [expr {$other > $row ? "north" : ($other < $row ? "south" : ($row_x < $x ? "west" : "east"))}]
        if {![dict exists $sides $side] || $distance < [lindex [dict get $sides $side] 0]} {
          dict set sides $side [list $distance $row_x $row_y]
        }
        set best [expr {min($best, $distance)}]
      }
    }
  }
  set points {}
  dict for {side entry} $sides {
    lassign $entry distance row_x row_y
    if {$distance <= 1.25 * $best + 20.0} {
      lappend points [list $row_x $row_y]
    }
  }
  return $points
}

# Uncovered cells within the radius of a candidate, by bin centres
proc spare_score {key uncovered reach radius bin} {
  lassign $key bx by
  set score 0
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    set rest [expr {$reach - abs($dx)}]
    for {set dy -$rest} {$dy <= $rest} {incr dy} {
      if {(abs($dx) + abs($dy)) * $bin > $radius} {
        continue
      }
      set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {[dict exists $uncovered $other]} {
        incr score [dict get $uncovered $other]
      }
    }
  }
  return $score
}

# Greedy cover. Points are binned; a candidate is the centre of an occupied
# bin. Each round takes the candidate with the most uncovered cells within
# the radius and covers the nearest of them, up to the capacity. Returns the
# group points in um.
proc spare_cover {points radius capacity bin} {
  # Cells by bin
  set bins {}
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $index
    incr index
  }
  set uncovered [dict create]
  dict for {key members} $bins {
    dict set uncovered $key [llength $members]
  }
  set reach [expr {int(ceil($radius / $bin)) + 1}]

  set scores {}
  foreach key [dict keys $bins] {
    dict set scores $key [spare_score $key $uncovered $reach $radius $bin]
  }
  set covered {}
  set groups {}
  set left [llength $points]
  while {$left > 0} {
    set best ""
    set best_score -1
    dict for {key score} $scores {
      if {$score > $best_score && [dict get $uncovered $key] > 0} {
        set best $key
        set best_score $score
      }
    }
    if {$best_score <= 0} {
      error "spares: [expr {$left}] cells left that no candidate reaches"
    }
    lassign $best bx by
    set cx [expr {($bx + 0.5) * $bin}]
    set cy [expr {($by + 0.5) * $bin}]

    # The nearest uncovered cells within the radius, up to the capacity
    set near {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $uncovered $other] || [dict get $uncovered $other] == 0} {
          continue
        }
        foreach member [dict get $bins $other] {
          if {[dict exists $covered $member]} {
            continue
          }
          lassign [lindex $points $member] x y
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance <= $radius} {
            lappend near [list $distance $member $other]
          }
        }
      }
    }
    set taken 0
    foreach entry [lsort -real -index 0 $near] {
      if {$taken >= $capacity} {
        break
      }
      lassign $entry distance member other
      dict set covered $member 1
      dict incr uncovered $other -1
      incr taken
      incr left -1
    }
    if {$taken == 0} {
      # Bin centres reach a bin whose cells lie just beyond the radius: the
      # candidate's own cells are always taken from the nearest bin
      dict set scores $best 0
      continue
    }
    lappend groups [list $cx $cy $taken]

    # Scores change only near the new group
    set span [expr {2 * $reach}]
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy -$span} {$dy <= $span} {incr dy} {
        set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {[dict exists $scores $other]} {
          dict set scores $other [spare_score $other $uncovered $reach $radius $bin]
        }
      }
    }
  }
  return $groups
}

# One group of cells around a point in um: cells in three rows, centred on
# the point, each input on the tie cell's LO
proc spare_group {group x y} {
  global spare_mix spare_tie_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set tie_master [$db findMaster $spare_tie_master]
  set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie]
  lappend cells $tie
  set lo [odb::dbNet_create $block spare_g${group}_tie_lo]
  set hi [odb::dbNet_create $block spare_g${group}_tie_hi]
  [$tie findITerm LO] connect $lo
  [$tie findITerm HI] connect $hi
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_g${group}_[spare_kind $name]_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $lo
        }
      }
      lappend cells $inst
    }
  }

  # Three rows of cells, about 18 um wide, centred on the point
  set row_height [$tie_master getHeight]
  set rows {{} {} {}}
  set widths {0 0 0}
  foreach inst $cells {
    set row [lindex [lsort -integer -index 1 [list [list 0 [lindex $widths 0]] [list 1 [lindex $widths 1]] [list 2 [lindex $widths 2]]]] 0 0]
    lset rows $row [concat [lindex $rows $row] $inst]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  for {set row 0} {$row < 3} {incr row} {
    set left [expr {$cx - [lindex $widths $row] / 2}]
    set bottom [expr {$cy + ($row - 1) * $row_height - $row_height / 2}]
    foreach inst [lindex $rows $row] {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
  return $cells
}

# Centres of the groups in place, in um
proc spare_centres {} {
  set sums {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName]  -> group]} {
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[dict exists $sums $group]} {
        lassign [dict get $sums $group] sx sy count
        dict set sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      } else {
        dict set sums $group [list $x $y 1]
      }
    }
  }
  set centres {}
  dict for {group sum} $sums {
    lassign $sum sx sy count
    dict set centres $group [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $centres
}

# Groups at given points, numbered on from the last group, held out of
# repair, with their supply pins joined
proc spare_create {groups mode pass} {
  set first [expr {[tcl::mathfunc::max 0 {*}[dict keys [spare_centres]]] + 1}]
  set report [open $::report_dir/3_spares.txt $mode]
  if {$mode eq "w"} {
    puts $report "# group x_um y_um placed_cells_served pass"
  }
  set index [expr {$first - 1}]
  set cells 0
  foreach group $groups {
    lassign $group x y served
    incr index
    incr cells [llength [spare_group $index $x $y]]
    puts $report "$index $x $y $served $pass"
  }
  close $report
  if {[llength $groups] > 0} {
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
    global_connect
  }
  return $cells
}

# Groups of each bin mapper: the metal-only revision's same-index rule takes
# about three groups a mapper beside its stage 1 sum and stage 2 range flops,
# and where the four mappers are placed close together the cover alone leaves
# too few groups within reach of them. Each mapper gets two groups of its
# own, west and east of the centre of those flops.
set spare_mapper_offset 15.0
proc spare_mapper_points {} {
  global spare_mapper_offset
  set groups {}
  foreach lane {0 1 2 3} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^u_mapper$lane\\.(s1_radial_sum|s2_in_range)" [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $xs] == 0} {
      error "spares: no stage flops of u_mapper$lane"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach side {-1 1} {
      lappend groups {*}[lrange [spare_on_rows [expr {$x + $side * $spare_mapper_offset}] $y] 0 0]
    }
  }
  return [lmap point $groups {list {*}$point 0}]
}

# Cover the placed logic and place the groups, then the mappers' own
proc place_spares {} {
  global spare_radius spare_capacity spare_bin
  set points [spare_logic_points]
  set groups [spare_cover $points $spare_radius $spare_capacity $spare_bin]
  set cells [spare_create $groups w cover]
  puts "spares: [llength $groups] groups, $cells cells, for [llength $points] points of placed logic cells\
(capacity $spare_capacity, radius $spare_radius um)"
  set mapper_groups [spare_mapper_points]
  set cells [spare_create $mapper_groups a mapper]
  puts "spares: [llength $mapper_groups] groups, $cells cells, beside the bin mappers' stage flops"
}

# After repair: groups for the logic cells that repair added or moved beyond
# the radius of every group
proc top_up_spares {} {
  global spare_radius spare_capacity spare_bin
  set centres [spare_centres]
  set far {}
  foreach point [spare_logic_points] {
    lassign $point x y
    set reached 0
    dict for {group centre} $centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $spare_radius} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend far $point
    }
  }
  set groups [spare_cover $far $spare_radius $spare_capacity $spare_bin]
  set cells [spare_create $groups a top-up]
  puts "spares: top-up of [llength $groups] groups, $cells cells, for [llength $far] points of logic cells beyond the radius"
}
