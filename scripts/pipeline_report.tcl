# Loop and port paths of each bank and lane at ss, and where their cells lie
#
# openroad -no_init -exit scripts/pipeline_report.tcl, with PIPELINE_DEF
# naming the layout and the kit's files set as in the Makefile. A routed
# layout is extracted with the slow corner's rules, a placed one is timed
# with estimated wires and ideal clocks. Exits 1 if a section has no figure.

foreach variable {PIPELINE_DEF TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB SRAM_LIB RC_RULES_DIR} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
if {![file exists $::env(PIPELINE_DEF)]} {
  puts "FAIL no layout $::env(PIPELINE_DEF)"
  exit 1
}
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(PIPELINE_DEF)
set block [ord::get_db_block]

# Parasitics: extracted where the layout is routed
source [file join [file dirname [info script]] layout_parasitics.tcl]
set routed [layout_is_routed]
set ::clock_tree_built $routed
if {[info exists ::env(SDC_FILE)]} {
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc constraints/func.sdc
}
layout_parasitics $routed $::env(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
  [file join [file dirname $::env(PIPELINE_DEF)] pipeline_report_ss.spef]
if {$routed} {
  set_propagated_clock [all_clocks]
  set parasitics extracted
} else {
  set parasitics "estimated, ideal clocks"
}
puts "pipeline_report: $::env(PIPELINE_DEF) at ss_100C_1v60, $parasitics"

# Worst path of a segment: slack, and the data path from the launching
# output or the input port to the endpoint. The full path goes to the log.
set path_rows {}
proc segment {unit name args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    fail "$unit $name: no path"
    return
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set data_path [expr {([$last arrival] - [$first arrival]) * 1e9}]
  set cells {}
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    if {![$pin is_top_level_port]} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  set stages [llength [lsort -unique $cells]]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  lappend ::path_rows [list $unit $name $slack $data_path $stages $from $to]
  puts "\n$unit $name"
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {cap slew fanout} -digits 3 {*}$args
}

# Registers of a unit, by the first part of their names
set registers [all_registers -cells]
proc unit_registers {prefix} {
  set found {}
  foreach cell $::registers {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend found $cell
    }
  }
  return $found
}

# Bank loops: read address, SRAM read from the falling edge, merge and add,
# write port
for {set bank 0} {$bank < 4} {incr bank} {
  set macros [get_cells "u_set0_bank$bank.u_macro u_set1_bank$bank.u_macro"]
  set queue [unit_registers "u_bank_router.g_queue\[$bank\].u_queue."]
  set increment [unit_registers "u_increment$bank."]
  if {[llength $macros] != 2 || [llength $queue] == 0 || [llength $increment] == 0} {
    fail "bank $bank: [llength $macros] macros, [llength $queue] queue and [llength $increment] pipeline registers"
    continue
  }
  set macro_pins {}
  foreach {port pins} {read {addr1* csb1} data {dout1*} write {addr0* din0* csb0}} {
    set patterns {}
    foreach set_index {0 1} {
      foreach pin $pins {
        lappend patterns u_set${set_index}_bank$bank.u_macro/$pin
      }
    }
    dict set macro_pins $port [get_pins $patterns]
  }
  segment bank$bank read_address -from $queue -to [dict get $macro_pins read]
  segment bank$bank sram_read -through [dict get $macro_pins data] -to $increment
  segment bank$bank merge_add -from $increment -to $increment
  segment bank$bank write_port -from $increment -to [dict get $macro_pins write]
}

# Lane ports: input to the first register, and the ready output
for {set lane 0} {$lane < 4} {incr lane} {
  segment lane$lane input -from [get_ports "lane${lane}_data* lane${lane}_valid"]
  segment lane$lane ready -to [get_ports lane${lane}_ready]
}

# Columns: centre x of each bank's macros
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set macro_bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram && [regexp {^u_set[01]_bank([0-3])\.} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    dict lappend macro_bank $bank [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
}
set column_x {}
for {set bank 0} {$bank < 4} {incr bank} {
  if {![dict exists $macro_bank $bank] || [llength [dict get $macro_bank $bank]] != 2} {
    fail "column $bank: its two macros are not placed"
    continue
  }
  set xs [dict get $macro_bank $bank]
  if {[lindex $xs 0] != [lindex $xs 1]} {
    fail "column $bank: its macros stand at different x"
  }
  dict set column_x $bank [lindex $xs 0]
}

# Pin slots: mean x of each lane's pins, on the north edge
set die [$block getDieArea]
set slot_y [$die yMax]
set slot_x {}
for {set lane 0} {$lane < 4} {incr lane} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^lane${lane}_" [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
      }
    }
  }
  if {[llength $xs] != 34} {
    fail "lane $lane: [llength $xs] of 34 pins placed"
    continue
  }
  dict set slot_x $lane [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

# Cells of each pipeline: increment unit and queue of each bank, intake of
# each lane
set groups {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend groups u_increment$bank "u_increment$bank." $bank
  lappend groups u_queue$bank "u_bank_router.g_queue\[$bank\].u_queue." $bank
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend groups u_intake$lane "u_intake$lane." $lane
}
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {group prefix index} $groups {
    if {[string first $prefix $name] == 0} {
      dict lappend members $group $inst
      break
    }
  }
}

set distance_rows {}
foreach {group prefix index} $groups {
  if {![dict exists $members $group] || ![dict exists $column_x $index]} {
    fail "$group: no cells or no column"
    continue
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set column_sum 0.0
  set column_worst 0.0
  set slot_sum 0.0
  set slot_worst 0.0
  set unplaced 0
  foreach inst [dict get $members $group] {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set offset [expr {abs($x - [dict get $column_x $index])}]
    set column_sum [expr {$column_sum + $offset}]
    set column_worst [expr {max($column_worst, $offset)}]
    if {[string match u_intake* $group] && [dict exists $slot_x $index]} {
      set offset [expr {abs($x - [dict get $slot_x $index]) + $slot_y - $y}]
      set slot_sum [expr {$slot_sum + $offset}]
      set slot_worst [expr {max($slot_worst, $offset)}]
    }
  }
  if {$unplaced > 0 || $count == 0} {
    fail "$group: $unplaced of [llength [dict get $members $group]] cells unplaced"
    continue
  }
  set um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set row [list $group $count [expr {$sum_x / $count * $um}] [expr {$sum_y / $count * $um}] \
    [expr {$column_sum / $count * $um}] [expr {$column_worst * $um}]]
  if {[string match u_intake* $group]} {
    lappend row [expr {$slot_sum / $count * $um}] [expr {$slot_worst * $um}]
  } else {
    lappend row "" ""
  }
  lappend distance_rows $row
}

# Tables
puts ""
puts [format "%-6s %-13s %8s %9s %6s  %-s" unit segment slack data_ns cells "from -> to"]
foreach row $path_rows {
  lassign $row unit name slack data_path stages from to
  puts [format "%-6s %-13s %8.3f %9.3f %6d  %s -> %s" $unit $name $slack $data_path $stages $from $to]
}
puts ""
puts [format "%-13s %6s %9s %9s %11s %10s %9s %9s" group cells x_um y_um column_mean column_max slot_mean slot_max]
foreach row $distance_rows {
  lassign $row group count x y column_mean column_worst slot_mean slot_worst
  set line [format "%-13s %6d %9.1f %9.1f %11.1f %10.1f" $group $count $x $y $column_mean $column_worst]
  if {$slot_mean ne ""} {
    append line [format " %9.1f %9.1f" $slot_mean $slot_worst]
  }
  puts $line
}
puts "column centres x_um: [join [lmap {bank x} $column_x {format %d:%.1f $bank [expr {$x / [$block getDbUnitsPerMicron]}]}] { }]"
puts "lane slots x_um: [join [lmap {lane x} $slot_x {format %d:%.1f $lane [expr {$x / [$block getDbUnitsPerMicron]}]}] { }]"

if {$failures > 0 || [llength $path_rows] != 24 || [llength $distance_rows] != 12} {
  puts "pipeline_report: $failures failures, [llength $path_rows] of 24 paths and [llength $distance_rows] of 12 groups on $::env(PIPELINE_DEF)"
  exit 1
}
puts "pipeline_report: 24 paths and 12 groups measured on $::env(PIPELINE_DEF)"
exit 0
