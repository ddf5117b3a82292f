# Metal-only revision: the same-index rule of each bin mapper, built from
# spare cells of the ECO revision's routed database. This session chooses the
# spares and edits the netlist; eco/metal_route.tcl routes the change's nets.

source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {0 1 2 3}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set cells_before [cell_states]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Signals of each lane
set radial_offset {}
for {set bit 0} {$bit <= 10} {incr bit} {
  set suffix [expr {$bit == 4 ? {$_DFFE_PP1P_} : {$_DFFE_PP0P_}}]
  lappend radial_offset [pin_net [find_inst "u_config.radial_offset\\\[$bit\\\]$suffix"] Q]
}
lappend radial_offset [lindex $radial_offset 10]

foreach lane $lanes {
  set flop [find_inst "u_mapper$lane.s2_in_range\$_DFFE_PP0P_"]
  dict set lane_flop $lane $flop
  set sums {}
  set points [list [center $flop]]
  for {set bit 0} {$bit < 12} {incr bit} {
    set sum_flop [find_inst "u_mapper$lane.s1_radial_sum\\\[$bit\\\]\$_DFFE_PP_"]
    lappend sums $sum_flop
    lappend points [center $sum_flop]
  }
  dict set sum_flops $lane $sums
  dict set advance $lane [pin_net [lindex $sums 0] DE]
  dict set lane_center $lane [mean_point $points]
}

# Spare groups, found by name: spare_g<group>_<kind>_<index> and the tie
# cell spare_g<group>_tie with its nets spare_g<group>_tie_lo and _tie_hi
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_tie$} [$inst getName] -> group]} {
    dict set groups $group tie $inst
  } elseif {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    dict set groups $group cells $kind $index $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare groups in the database"
}

# A group is complete while every input of its cells is on its LO and no
# output drives anything
set complete {}
dict for {group content} $groups {
  if {![dict exists $content tie] || ![dict exists $content cells]} {
    error "spare group $group lacks its tie cell or its gates"
  }
  set tie [dict get $content tie]
  set lo [pin_net $tie LO]
  set points {}
  set whole 1
  dict for {kind members} [dict get $content cells] {
    dict for {index inst} $members {
      lappend points [center $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $lo} {
          set whole 0
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          set whole 0
        }
      }
    }
  }
  dict set groups $group center [mean_point $points]
  dict set groups $group lo $lo
  dict set groups $group hi [pin_net $tie HI]
  if {$whole} {
    lappend complete $group
  }
}
puts "spare groups: [dict size $groups], complete: [llength $complete]"

# Spare cells whose pins the router found shut in by held wires, from an
# earlier round
set taken {}
if {[file exists $flow_dir/6_metal_blocked.txt]} {
  set source [open $flow_dir/6_metal_blocked.txt]
  foreach name [read $source] {
    dict set taken $name 1
  }
  close $source
  puts "spare cells left out as shut in: [dict size $taken]"
}

# The nearest complete groups to each lane's flops, lane by lane, until the
# lane has the cells it needs. Lane 0 also carries the staged discard that a
# counter read counts, which takes one more NAND4 and multiplexer.
set free_groups $complete
foreach lane $lanes {
  set needed [expr {$lane == 0 ? {xor2 6 xnor2 6 nor4 2 nand4 3 nand2 1 mux2 2} : {xor2 6 xnor2 6 nor4 2 nand4 2 nand2 1 mux2 1}}]
  set ranked [lsort -integer -index 1 [lmap group $free_groups {
    list $group [distance [dict get $groups $group center] [dict get $lane_center $lane]]
  }]]
  set chosen {}
  set have {}
  foreach entry $ranked {
    set short 0
    dict for {kind count} $needed {
      if {![dict exists $have $kind] || [dict get $have $kind] < $count} {
        set short 1
      }
    }
    if {!$short} {
      break
    }
    set group [lindex $entry 0]
    lappend chosen $group
    dict for {kind members} [dict get $groups $group cells] {
      dict for {index inst} $members {
        if {![dict exists $taken [$inst getName]]} {
          dict lappend lane_cells $lane,$kind $inst
          dict incr have $kind
        }
      }
    }
  }
  dict for {kind count} $needed {
    if {![dict exists $have $kind] || [dict get $have $kind] < $count} {
      error "lane $lane: too few complete spare groups left for $count $kind"
    }
  }
  dict set lane_groups $lane $chosen
  set left {}
  foreach group $free_groups {
    if {$group ni $chosen} {
      lappend left $group
    }
  }
  set free_groups $left
}

# The nearest free cell of a kind to a point
proc take_cell {lane kind point} {
  global lane_cells taken
  set best ""
  foreach inst [dict get $lane_cells $lane,$kind] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    set length [distance [center $inst] $point]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "lane $lane: no free $kind left in its groups"
  }
  dict set taken [$best getName] 1
  return $best
}

# Copies of a signal: every net joined to it through buffers or inverter
# pairs, which carry the same value
proc single_input_cell {inst} {
  return [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}
proc inverting_cell {inst} {
  return [regexp {__(inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}
proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_copies {net {inverted 0}} {
  set parity 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![single_input_cell [$driver getInst]]} {
      break
    }
    set net [[cell_input [$driver getInst]] getNet]
    set parity [expr {$parity ^ [inverting_cell [$driver getInst]]}]
  }
  set copies {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry member level
    if {$level == ($parity ^ $inverted)} {
      lappend copies $member
    }
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [single_input_cell $inst]} {
        set next [[cell_output $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$level ^ [inverting_cell $inst]}]]
        }
      }
    }
  }
  return $copies
}

# Distance from a point to the nearest wire or pin of a net
set wire_shape [odb::dbShape]
set wire_shapes [wire_shape_iterator]
proc net_distance {net point} {
  global wire_shape wire_shapes
  lassign $point x y
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_shapes begin $wire
    while {[$wire_shapes next $wire_shape]} {
      lappend boxes [list [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set nearest ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set length [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  return $nearest
}

proc nearest_copy {net point {inverted 0}} {
  set best ""
  set best_length ""
  foreach copy [signal_copies $net $inverted] {
    if {[$copy getSigType] eq "CLOCK"} {
      continue
    }
    set length [net_distance $copy $point]
    if {$best eq "" || $length < $best_length} {
      set best $copy
      set best_length $length
    }
  }
  return [list $best $best_length]
}

# Mapping of each lane:
#   x_i = XOR2(a_i, b_i) for bits 0 to 3, 8 and 9, e_i = XNOR2(a_i, b_i) for
#   bits 4 to 7, 10 and 11; g0 = NOR4(x0..x3); h1 = NAND4(e4..e7);
#   h2 = NAND2(e10, e11); g1 = NOR4(x8, x9, h1, h2); k = NAND4(advance, g0,
#   g1, HI); s2_in_range/D = MUX2(A0 = LO, A1 = D_old, S = k)
set x_bits {0 1 2 3 8 9}
set e_bits {4 5 6 7 10 11}
set blocked_count [dict size $taken]
set nor4_reach [expr {40 * $dbu}]
set connections {}
set new_nets {}
set report {}

proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  lappend new_nets $name
  return $net
}

# Input pins to their nets, output pins to new nets; each spare input is on
# its group's LO until then
proc plan_connection {inst pin net} {
  global connections
  lappend connections [list $inst $pin $net]
}

# A NAND4 of a signal's nearest copy, both halves of the compare and the
# group's HI, as k and lane 0's j take it
proc plan_same_index_nand {lane role gate signal halves output} {
  global groups report
  lassign [nearest_copy $signal [center $gate]] copy length
  regexp {^spare_g(\d+)_} [$gate getName] -> group
  plan_connection $gate A $copy
  plan_connection $gate B [lindex $halves 0]
  plan_connection $gate C [lindex $halves 1]
  plan_connection $gate D [dict get $groups $group hi]
  plan_connection $gate Y $output
  lappend report [list $lane $role $gate [list $copy $length]]
}

foreach lane $lanes {
  set flop [dict get $lane_flop $lane]
  set sums [dict get $sum_flops $lane]
  set prefix same_index$lane

  set compare {}
  foreach bit $x_bits {
    dict set compare $bit [take_cell $lane xor2 [center [lindex $sums $bit]]]
  }
  foreach bit $e_bits {
    dict set compare $bit [take_cell $lane xnor2 [center [lindex $sums $bit]]]
  }
  set h1_gate [take_cell $lane nand4 [mean_point [lmap bit {4 5 6 7} {center [dict get $compare $bit]}]]]
  set h2_gate [take_cell $lane nand2 [mean_point [lmap bit {10 11} {center [dict get $compare $bit]}]]]
  set g0_gate [take_cell $lane nor4 [mean_point [lmap bit {0 1 2 3} {center [dict get $compare $bit]}]]]
  set g1_gate [take_cell $lane nor4 [mean_point [list [center [dict get $compare 8]] [center [dict get $compare 9]] \
    [center $h1_gate] [center $h2_gate]]]]

  # nor4_2 drives 37 fF at most at the slow corner, so k lies beside both
  # NOR4s. The multiplexer lies at the median of k, the driver of D_old and
  # the flop, and its buffered output takes the longest wire where the flop
  # is far from stage 1.
  set k_gate [take_cell $lane nand4 [mean_point [list [center $g0_gate] [center $g1_gate]]]]
  set d_old [pin_net $flop D]
  set points [list [center $k_gate] [center [[$d_old getFirstOutput] getInst]] [center $flop]]
  set median [list [lindex [lsort -integer [lmap point $points {lindex $point 0}]] 1] \
    [lindex [lsort -integer [lmap point $points {lindex $point 1}]] 1]]
  set mux [take_cell $lane mux2 $median]

  foreach bit [concat $x_bits $e_bits] {
    set gate [dict get $compare $bit]
    set role [expr {$bit in $x_bits ? "x" : "e"}]
    dict set out $bit [new_net ${prefix}_$role$bit]
    lassign [nearest_copy [pin_net [lindex $sums $bit] Q] [center $gate]] a length_a
    plan_connection $gate A $a
    plan_connection $gate [expr {$role eq "x" ? "X" : "Y"}] [dict get $out $bit]
    lappend report [list $lane $role$bit $gate [list $a $length_a]]
    dict lappend offset_inputs [expr {min($bit, 10)}] [list $lane $gate $bit]
  }

  set h1 [new_net ${prefix}_h1]
  set h2 [new_net ${prefix}_h2]
  set g0 [new_net ${prefix}_g0]
  set g1 [new_net ${prefix}_g1]
  set k [new_net ${prefix}_k]
  set d [new_net ${prefix}_d]
  foreach pin {A B C D} bit {4 5 6 7} {
    plan_connection $h1_gate $pin [dict get $out $bit]
  }
  plan_connection $h1_gate Y $h1
  plan_connection $h2_gate A [dict get $out 10]
  plan_connection $h2_gate B [dict get $out 11]
  plan_connection $h2_gate Y $h2
  foreach pin {A B C D} bit {0 1 2 3} {
    plan_connection $g0_gate $pin [dict get $out $bit]
  }
  plan_connection $g0_gate Y $g0
  plan_connection $g1_gate A [dict get $out 8]
  plan_connection $g1_gate B [dict get $out 9]
  plan_connection $g1_gate C $h1
  plan_connection $g1_gate D $h2
  plan_connection $g1_gate Y $g1

  # A NOR4 in another group than k drives its wire through a buf_4 beside it
  set k_inputs {}
  foreach gate [list $g0_gate $g1_gate] net [list $g0 $g1] role {g0 g1} {
    if {[distance [center $gate] [center $k_gate]] > $nor4_reach} {
      set buffer [take_cell $lane buf [center $gate]]
      set net_out [new_net ${prefix}_${role}_buffered]
      plan_connection $buffer A $net
      plan_connection $buffer X $net_out
      lappend report [list $lane ${role}_buffer $buffer {}]
      set net $net_out
    }
    lappend k_inputs $net
  }

  plan_same_index_nand $lane advance $k_gate [dict get $advance $lane] $k_inputs $k

  # A0 stays on the group's LO
  plan_connection $mux A1 $d_old
  plan_connection $mux S $k
  plan_connection $mux X $d
  plan_connection $flop D $d
  foreach gate [list $h1_gate $h2_gate $g0_gate $g1_gate $k_gate $mux] role {h1 h2 g0 g1 k mux} {
    lappend report [list $lane $role $gate {}]
  }

  # Lane 0's staged discard: j = NAND4(s1_valid, g0, g1, HI) and
  # lane0_staged_discard = MUX2(A0 = HI, A1 = the old driver's output, S = j),
  # so a same-index event in stage 1 counts as a discard whether or not the
  # stage advances
  if {$lane == 0} {
    set staged [$block findNet lane0_staged_discard]
    if {$staged eq "NULL"} {
      error "no net lane0_staged_discard"
    }
    set staged_driver [$staged getFirstOutput]
    if {$staged_driver eq "NULL"} {
      error "lane0_staged_discard has no driver"
    }
    set valid_flop [find_inst "u_mapper0.s1_valid\$_DFFE_PP0P_"]
    set j_gate [take_cell $lane nand4 [center $k_gate]]
    set load_points [lmap iterm [$staged getITerms] {center [$iterm getInst]}]
    set points [list [center $j_gate] [center [$staged_driver getInst]] [mean_point $load_points]]
    set median [list [lindex [lsort -integer [lmap point $points {lindex $point 0}]] 1] \
      [lindex [lsort -integer [lmap point $points {lindex $point 1}]] 1]]
    set staged_mux [take_cell $lane mux2 $median]
    regexp {^spare_g(\d+)_} [$staged_mux getName] -> mux_group

    set j [new_net ${prefix}_j]
    set staged_old [new_net ${prefix}_staged_old]
    plan_same_index_nand $lane s1_valid $j_gate [pin_net $valid_flop Q] $k_inputs $j

    plan_connection [$staged_driver getInst] [[$staged_driver getMTerm] getName] $staged_old
    plan_connection $staged_mux A0 [dict get $groups $mux_group hi]
    plan_connection $staged_mux A1 $staged_old
    plan_connection $staged_mux S $j
    plan_connection $staged_mux X $staged
    foreach gate [list $j_gate $staged_mux] role {j staged_mux} {
      lappend report [list $lane $role $gate {}]
    }
  }
}

# The free candidate nearest a copy of a signal: each candidate is a cell, a
# tag and whether it takes an inverted copy. Returns the cell, the copy, the
# length and the tag, or an empty cell.
proc nearest_driver {signal candidates} {
  global taken
  set best ""
  set result [list "" "" "" ""]
  foreach candidate $candidates {
    lassign $candidate inst tag inverted
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [nearest_copy $signal [center $inst] $inverted] copy length
    if {$copy ne "" && ($best eq "" || $length < $best)} {
      set best $length
      set result [list $inst $copy $length $tag]
    }
  }
  return $result
}

# Offset bits, with bit 11 on bit 10. The copies of bits 9 and 10 near the
# mappers are inverted or end at lane 0, and a branch of some 400 um overloads
# their buf_2 drivers, so inputs farther than this from every copy take a
# spare buf_4 of the patch's groups, placed nearest a copy, as the driver of
# their own net. A spare inv_2 on an inverted copy serves as well where that
# copy lies nearer. Where the patch's groups have no such cell left, the
# repeater comes from the complete group left over that lies nearest a copy,
# and that group joins the lane nearest it.
set repeater_reach [expr {150 * $dbu}]
dict for {bit inputs} $offset_inputs {
  set far {}
  foreach input $inputs {
    lassign $input lane gate input_bit
    lassign [nearest_copy [lindex $radial_offset $bit] [center $gate]] b length
    if {$length > $repeater_reach} {
      lappend far $input
    } else {
      plan_connection $gate B $b
      lappend report [list $lane b$input_bit $gate [list $b $length]]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set candidates {}
  foreach lane $lanes {
    foreach kind {buf inv} inverted {0 1} {
      if {[dict exists $lane_cells $lane,$kind]} {
        foreach inst [dict get $lane_cells $lane,$kind] {
          lappend candidates [list $inst $lane $inverted]
        }
      }
    }
  }
  lassign [nearest_driver [lindex $radial_offset $bit] $candidates] best best_copy best_length best_lane
  if {$best eq ""} {
    set candidates {}
    foreach group $free_groups {
      foreach kind {buf inv} inverted {0 1} {
        if {[dict exists $groups $group cells $kind]} {
          foreach inst [dict values [dict get $groups $group cells $kind]] {
            lappend candidates [list $inst $group $inverted]
          }
        }
      }
    }
    lassign [nearest_driver [lindex $radial_offset $bit] $candidates] best best_copy best_length best_group
    if {$best eq ""} {
      error "no free buf_4 or inv_2 left for offset bit $bit"
    }
    set ranked [lsort -integer -index 1 [lmap lane $lanes {
      list $lane [distance [center $best] [dict get $lane_center $lane]]
    }]]
    set best_lane [lindex $ranked 0 0]
    dict lappend lane_groups $best_lane $best_group
    set free_groups [lsearch -all -inline -not -exact $free_groups $best_group]
  }
  dict set taken [$best getName] 1
  set net [new_net same_index_b$bit]
  plan_connection $best A $best_copy
  plan_connection $best [expr {[string match *inv* [[$best getMaster] getName]] ? "Y" : "X"}] $net
  lappend report [list $best_lane repeater $best [list $best_copy $best_length]]
  foreach input $far {
    lassign $input lane gate input_bit
    plan_connection $gate B $net
    lappend report [list $lane b$input_bit $gate [list $net [distance [center $gate] [center $best]]]]
  }
}

# The edits. Spares and their nets are dont_touch, which odb enforces on
# every connection, so the flag is lifted for the edit and set again after.
set gained {}
set lost {}
set untouched {}
foreach connection $connections {
  lassign $connection inst pin net
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend untouched $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set lost [$old getName] 1
  }
  $iterm connect $net
  dict set gained [$net getName] 1
}
foreach object [lsort -unique $untouched] {
  $object setDoNotTouch 1
}

# Nets that lost a pin keep no wire, since their old wire reaches that pin;
# nets that only gained one keep theirs, and the router adds the branch
set change_nets [lsort -unique [concat $new_nets [dict keys $gained] [dict keys $lost]]]
set destroyed 0
foreach name [dict keys $lost] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

if {[cell_states] ne $cells_before} {
  error "a cell was added, removed, resized or moved"
}

# Report of the choice
set out [open $report_dir/6_metal_spares.txt w]
foreach lane $lanes {
  set names [lmap group [dict get $lane_groups $lane] {
    format "spare_g%s (%s um)" $group [um [distance [dict get $groups $group center] [dict get $lane_center $lane]]]
  }]
  puts $out "lane $lane: groups [join $names {, }] from the centre of its flops"
}
puts $out [format "%-5s %-8s %-26s %10s %10s  %s" lane role cell x_um y_um inputs]
foreach entry $report {
  lassign $entry lane role gate inputs
  lassign [center $gate] x y
  set text {}
  foreach {net length} $inputs {
    lappend text "[$net getName] at [um $length] um"
  }
  puts $out [format "%-5s %-8s %-26s %10s %10s  %s" $lane $role [$gate getName] [um $x] [um $y] [join $text {, }]]
}
close $out

set out [open $flow_dir/6_metal_nets.txt w]
puts $out [join $change_nets \n]
close $out

set group_total [llength [concat {*}[dict values $lane_groups]]]
puts "spare cells used: [expr {[dict size $taken] - $blocked_count}] in $group_total groups"
puts "nets new: [llength $new_nets], gained a pin: [dict size $gained], lost a pin: [dict size $lost], wires removed: $destroyed"
puts "change nets: [llength $change_nets]"
write_def $flow_dir/6_metal_patched.def
