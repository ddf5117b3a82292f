# Spare cells used and left near each bin mapper in the metal-only layout
#
# openroad -no_init -exit scripts/metal_spares.tcl, with SPARE_DEF naming the
# layout, SPARE_CHOICE the patch's report of its choice and the kit's files
# set as in the Makefile. Exits 1 if a spare is half wired, if the used
# spares are not those of the choice, or if a lane's cell lies farther than
# SPARE_REACH_UM from its flops.

foreach variable {SPARE_DEF SPARE_CHOICE TECH_LEF CELL_LEF SRAM_LEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL $variable is not set or names no file"
    exit 1
  }
}
# A lane takes three groups, and the cover places one group for every 125 um
# or so of logic, so its third group can lie beyond the 150 um of the base's
# own check
set reach 200.0
if {[info exists ::env(SPARE_REACH_UM)]} {
  set reach $::env(SPARE_REACH_UM)
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre of each lane's stage 1 sum and stage 2 range flops
set lanes {0 1 2 3}
foreach lane $lanes {
  set points {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_mapper$lane\\.(s1_radial_sum|s2_in_range)" [$inst getName]]} {
      lappend points [center $inst]
    }
  }
  if {[llength $points] != 13} {
    puts "FAIL lane $lane: [llength $points] of 13 flops found"
    exit 1
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / 13.0}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / 13.0}]
  dict set lane_center $lane [list $x $y]
}

# State of each spare: unused (inputs on the tie's LO, output open), used
# (output loaded), or half wired
set failures 0
set used {}
set group_used {}
set group_points {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  set lo [$block findNet spare_g${group}_tie_lo]
  set tied 1
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $lo} {
      set tied 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set loaded 1
    }
  }
  if {$kind eq "diode"} {
    set loaded [expr {!$tied}]
  }
  if {$loaded} {
    dict set used [$inst getName] $group
    dict set group_used $group 1
  } elseif {$tied} {
    dict lappend group_points $group [center $inst]
  } else {
    puts "FAIL [$inst getName]: inputs off its tie but its output drives nothing"
    incr failures
  }
}
if {[dict size $group_points] + [dict size $group_used] == 0} {
  puts "FAIL no spare groups in $::env(SPARE_DEF)"
  exit 1
}

# The choice of the patch: cell names and lanes from its table
set source [open $::env(SPARE_CHOICE)]
set chosen {}
foreach line [split [read $source] \n] {
  if {[regexp {^(\d)\s+\S+\s+(spare_\S+)\s} $line -> lane name]} {
    dict set chosen $name $lane
  }
}
close $source
if {[dict size $chosen] == 0} {
  puts "FAIL no spare cells in $::env(SPARE_CHOICE)"
  exit 1
}
foreach name [lsort -dictionary [dict keys $chosen]] {
  if {![dict exists $used $name]} {
    puts "FAIL $name was chosen, but is not in use"
    incr failures
  }
}
foreach name [lsort -dictionary [dict keys $used]] {
  if {![dict exists $chosen $name]} {
    puts "FAIL $name is in use, but was not chosen"
    incr failures
  }
}

puts [format "%-5s %10s %14s %16s" lane cells farthest_um groups_left]
foreach lane $lanes {
  set cells 0
  set farthest 0.0
  dict for {name cell_lane} $chosen {
    if {$cell_lane != $lane || ![dict exists $used $name]} {
      continue
    }
    incr cells
    set length [distance [center [$block findInst $name]] [dict get $lane_center $lane]]
    set farthest [expr {max($farthest, $length)}]
  }
  set left 0
  dict for {group points} $group_points {
    if {![dict exists $group_used $group]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      if {[distance [list $x $y] [dict get $lane_center $lane]] <= $reach} {
        incr left
      }
    }
  }
  puts [format "%-5s %10d %14.1f %16d" $lane $cells $farthest $left]
  if {$farthest > $reach} {
    puts [format "FAIL lane %s: a cell lies %.1f um from its flops, over %.1f um" $lane $farthest $reach]
    incr failures
  }
}
set groups_left 0
foreach group [dict keys $group_points] {
  if {![dict exists $group_used $group]} {
    incr groups_left
  }
}
puts "spares used: [dict size $used] cells in [dict size $group_used] groups; complete groups left in the block: $groups_left"
if {$failures > 0} {
  puts "metal_spares: $failures failures"
  exit 1
}
puts "metal_spares: the used spares are those chosen, each within $reach um of its lane's flops"
