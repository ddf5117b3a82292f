# Floorplan and scan targets of a floorplan or placed DEF
#
# Run in OpenROAD with CHECK_DEF set to the layout and CHECK_STAGE set to
# floorplan, place or final; the kit's LEF files come from the Makefile. Every
# failure is listed, and the run exits 1 if there is one.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

foreach variable {CHECK_DEF CHECK_STAGE TECH_LEF CELL_LEF SRAM_LEF PIN_SLOTS CORE_UTILIZATION CORE_ASPECT MACRO_ORIENTATIONS MACRO_GAPS_UM} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage $::env(CHECK_STAGE)

# Outline: the die frozen at RTL freeze, FROZEN_DIE_UM (width and height)
if {![info exists ::env(FROZEN_DIE_UM)] || [llength $::env(FROZEN_DIE_UM)] != 2} {
  fail "FROZEN_DIE_UM does not give a width and a height"
} else {
  lassign $::env(FROZEN_DIE_UM) frozen_width frozen_height
  set die_width [format %.2f [microns [$die dx]]]
  set die_height [format %.2f [microns [$die dy]]]
  puts "die $die_width $die_height um"
  if {abs($die_width - $frozen_width) > 0.005 || abs($die_height - $frozen_height) > 0.005} {
    fail "die of $die_width um by $die_height um, not the frozen $frozen_width um by $frozen_height um"
  }
}

# Utilization at the floorplan: cells, taps and macros over the core
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
  set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
  puts [format "utilization %.2f %%" $utilization]
  if {abs($utilization - $target) > 2.0} {
    fail [format "utilization %.2f %% is not within %.0f +- 2 %%" $utilization $target]
  }
}

# Aspect ratio of the core
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "aspect ratio %.3f" $aspect]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.05} {
  fail [format "core aspect ratio %.3f is not within %.2f +- 0.05" $aspect $::env(CORE_ASPECT)]
}

# Macros: set 0 in the northern row, set 1 in the southern row, each in
# its orientation of MACRO_ORIENTATIONS, bank b in column b from the west,
# all fixed
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {![regexp {u_set([01])_bank([0-3])} [$inst getName] -> set_index bank]} {
      fail "macro [$inst getName] belongs to no set and bank"
      continue
    }
    dict set srams $set_index $bank $inst
  }
}
foreach set_index {0 1} orientation $::env(MACRO_ORIENTATIONS) {
  if {![dict exists $srams $set_index] || [dict size [dict get $srams $set_index]] != 4} {
    fail "set $set_index does not have four macros"
    continue
  }
  set row_y {}
  set last_x -1
  foreach bank {0 1 2 3} {
    set inst [dict get $srams $set_index $bank]
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    lappend row_y [$box yMin]
    if {[$box xMin] <= $last_x} {
      fail "[$inst getName] is not east of bank [expr {$bank - 1}]"
    }
    set last_x [$box xMin]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] lies outside the core"
    }
  }
  if {[llength [lsort -unique $row_y]] != 1} {
    fail "set $set_index is not in one row"
  }
}
if {[dict size $srams] == 2} {
  foreach bank {0 1 2 3} {
    set north [[dict get $srams 0 $bank] getBBox]
    set south [[dict get $srams 1 $bank] getBBox]
    if {[$north yMin] <= [$south yMax]} {
      fail "bank $bank of set 0 is not north of set 1"
    }
    if {[$north xMin] != [$south xMin]} {
      fail "bank $bank of the two sets is not in one column"
    }
  }
}

# Channels between the columns, each within a site of MACRO_GAPS_UM
if {[dict size $srams] == 2 && [llength $::env(MACRO_GAPS_UM)] == 3} {
  foreach set_index {0 1} {
    foreach bank {1 2 3} gap $::env(MACRO_GAPS_UM) {
      set west [[dict get $srams $set_index [expr {$bank - 1}]] getBBox]
      set east [[dict get $srams $set_index $bank] getBBox]
      set width [microns [expr {[$east xMin] - [$west xMax]}]]
      if {abs($width - $gap) > 0.46} {
        fail [format "channel west of bank %d in set %d is %.2f um, not %.2f um" $bank $set_index $width $gap]
      }
    }
  }
} elseif {[llength $::env(MACRO_GAPS_UM)] != 3} {
  fail "MACRO_GAPS_UM does not give three channel widths"
}

# Keep-outs: no row within the macros' halo, soft blockages in the three
# channels beside each macro row, a low-density strip along the north edge
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro $macro_boxes {
    lassign $macro name xl yl xh yh
    if {[$row_box xMin] < $xh && $xl < [$row_box xMax] && [$row_box yMin] < $yh && $yl < [$row_box yMax]} {
      fail "row [$row getName] runs under $name"
    }
  }
}
set soft 0
set strip 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    incr soft
  } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 && [$box yMax] == [$core yMax] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    incr strip
  }
}
if {$soft < 6} {
  fail "$soft soft blockages, not one for each of the six macro channels"
}
# The strip serves global placement alone and is gone after it
if {$strip != 1 && $stage ne "final"} {
  fail "no low-density strip along the north edge"
}

# Pins: six equal slots on the north edge in the order of the slot list,
# bits ascending from west to east, clk and rst_n at the middle, and the
# rest on the west edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    return {}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    return {}
  }
  return [[lindex $pins 0] getBBox]
}
proc group_ports {group} {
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
  }
  return $ports
}
set slot_width [expr {[$die dx] / 6.0}]
set slot 0
foreach group $::env(PIN_SLOTS) {
  set last_x -1
  foreach port [group_ports $group] {
    set box [pin_box $port]
    if {$box eq ""} {
      continue
    }
    if {[$box yMax] != [$die yMax]} {
      fail "$port is not on the north edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $slot * $slot_width || $x > ($slot + 1) * $slot_width} {
      fail "$port lies outside slot $slot ($group)"
    }
    if {$x <= $last_x} {
      fail "$port is not east of the bit before it"
    }
    set last_x $x
  }
  incr slot
}
foreach port {clk rst_n} {
  set box [pin_box $port]
  if {$box ne ""} {
    set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    if {[$box yMax] != [$die yMax] || $offset > 10.0} {
      fail "$port is not at the middle of the north edge"
    }
  }
}
set west_ports {cardiac_trigger respiratory_trigger timebase_clk timebase_rst_n scan_en test_mode}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach port $west_ports {
  set box [pin_box $port]
  if {$box ne "" && [$box xMin] != [$die xMin]} {
    fail "$port is not on the west edge"
  }
}

# Layers: pins, wires and supply shapes on met1 to met4 only
set top_routing [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        if {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getTopLayer]
        } else {
          set layer [[$box getBlockVia] getTopLayer]
        }
      }
      if {[$layer getRoutingLevel] > $top_routing} {
        fail "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach script [glob flow/*.tcl {*}[glob -nocomplain eco/*.tcl fast/*.tcl compact/*.tcl]] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^\s*set_routing_layers\s} $line] && ![regexp {\-signal met1-met4} $line]} {
      fail "$script routes signals beyond met1 to met4: [string trim $line]"
    }
  }
}

# Scan chains, once stitched: nine chains from scan_in to scan_out through
# SCD, every scan flop in one chain, chains 0 to 7 of even length, and no
# chain ending on a synchronizer's first stage
if {$stage in {place final}} {
  # Cells that repair and the tree may put on a chain
  set buffer_pattern {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
  set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv)_\d+$}

  # The scan flops that a net reaches on its SCD pins, through the buffers
  # and inverters that repair put on the way, each with its inversion
  # A cell whose output has no net (a dummy load of antenna repair) ends
  # no chain
  proc chain_loads {net inverted depth} {
    set found {}
    if {$net eq "NULL"} {
      return $found
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $inst $inverted]
      } elseif {$depth < 8 && [regexp $::buffer_pattern $master]} {
        lappend found {*}[chain_loads [[$inst findITerm X] getNet] $inverted [expr {$depth + 1}]]
      } elseif {$depth < 8 && [regexp $::inverter_pattern $master]} {
        lappend found {*}[chain_loads [[$inst findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
      }
    }
    return $found
  }

  # Whether a net reaches a port through such buffers and inverters
  proc reaches_port {net port inverted depth} {
    if {$net eq "NULL"} {
      return no
    }
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
      return [expr {$inverted ? "inverted" : "yes"}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $depth >= 8} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::buffer_pattern $master]} {
        set result [reaches_port [[$inst findITerm X] getNet] $port $inverted [expr {$depth + 1}]]
      } elseif {[regexp $::inverter_pattern $master]} {
        set result [reaches_port [[$inst findITerm Y] getNet] $port [expr {!$inverted}] [expr {$depth + 1}]]
      } else {
        continue
      }
      if {$result ne "no"} {
        return $result
      }
    }
    return no
  }

  # The clock port behind a clock pin, through clock gates and buffers
  proc clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    }
  }
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set clock [expr {$chain < 8 ? "clk" : "timebase_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set last ""
    while {$length <= $flops} {
      set loads [chain_loads $net 0 0]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] inst inverted
      if {$inverted} {
        fail "chain $chain reaches [$inst getName] inverted"
      }
      if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
        fail "chain $chain holds [$inst getName], which is not clocked by $clock"
      }
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {[reaches_port $net $port 0 0] ne "yes"} {
      fail "chain $chain does not reach scan_out\[$chain\] in phase"
    }
    if {$last ne "" && [regexp {\.stage1} [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
  }
  puts "chain lengths $lengths"
  if {$chained != $flops} {
    fail "$chained of $flops scan flops are in a chain"
  }
  set core_lengths [lsort -integer [lrange $lengths 0 7]]
  if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
    fail "chains 0 to 7 differ in length: $core_lengths"
  }
  foreach inst [$block getInsts] {
    if {![regexp {\.stage1} [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength [lsort -unique $loads]] != 1} {
      fail "synchronizer stage [$inst getName] feeds [llength [lsort -unique $loads]] cells"
    }
  }
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: $::env(CHECK_DEF) meets the floorplan targets"
