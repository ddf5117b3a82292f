# Nets and tracks of the channels beside and between the SRAM rows

set failed 0
proc fail {text} {
  incr ::failed
  puts "FAIL $text"
}

proc finish {} {
  if {$::failed > 0} {
    puts "channel_count: $::failed failures"
    exit 1
  }
  puts "channel_count: done"
  exit 0
}

foreach variable {CHANNEL_DEF TECH_LEF CELL_LEF SRAM_LEF} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  } elseif {![file readable $::env($variable)]} {
    fail "$variable names no readable file: $::env($variable)"
  }
}
if {$failed > 0} {
  finish
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHANNEL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

proc um {dbu} {
  return [expr {[ord::dbu_to_microns $dbu]}]
}

# Fill limit and plan
set limit 70.0
if {[info exists ::env(CHANNEL_FILL_LIMIT)]} {
  if {![string is double -strict $::env(CHANNEL_FILL_LIMIT)] || $::env(CHANNEL_FILL_LIMIT) <= 0} {
    fail "CHANNEL_FILL_LIMIT is not a positive number: $::env(CHANNEL_FILL_LIMIT)"
    finish
  }
  set limit $::env(CHANNEL_FILL_LIMIT)
}
set plan {}
if {[info exists ::env(CHANNEL_PLAN)] && [string trim $::env(CHANNEL_PLAN)] ne ""} {
  set plan [string trim $::env(CHANNEL_PLAN)]
  if {[llength $plan] != 8} {
    fail "CHANNEL_PLAN gives [llength $plan] values, not west g01 g12 g23 east south middle north"
    finish
  }
  foreach value $plan {
    if {![string is double -strict $value] || $value < 0} {
      fail "CHANNEL_PLAN value '$value' is not a size in um"
      finish
    }
  }
}

# Macros: set 0 is the north row, bank b the column b from the west
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    if {![regexp {^u_set([01])_bank([0-3])\M} [$inst getName] -> set_index bank]} {
      fail "macro [$inst getName] has no set and bank in its name"
      continue
    }
    dict set macros $set_index $bank $inst
  }
}
foreach set_index {0 1} {
  if {![dict exists $macros $set_index] || [dict size [dict get $macros $set_index]] != 4} {
    fail "set $set_index does not hold four $sram_master macros"
  }
}
if {$failed > 0} {
  finish
}
foreach set_index {0 1} {
  set edges {}
  set y_values {}
  foreach bank {0 1 2 3} {
    set box [[dict get $macros $set_index $bank] getBBox]
    lappend edges [$box xMin] [$box xMax]
    lappend y_values [$box yMin] [$box yMax]
  }
  if {[lsort -integer $edges] ne $edges} {
    fail "the banks of set $set_index are not in column order from the west"
  }
  if {[llength [lsort -unique $y_values]] != 2} {
    fail "set $set_index is not in one row"
  }
  dict set row_span $set_index [lrange $y_values 0 1]
  dict set column_edges $set_index $edges
}
lassign [dict get $row_span 0] north_lo north_hi
lassign [dict get $row_span 1] south_lo south_hi
if {$north_lo <= $south_hi} {
  fail "set 0 is not north of set 1"
  finish
}

# Regions: five gaps along each macro row, three bands across the core
set gap_names {west g01 g12 g23 east}
set band_names {south middle north}
set regions {}
foreach set_index {0 1} {
  lassign [dict get $row_span $set_index] y_lo y_hi
  set x_values [list [$core xMin] {*}[dict get $column_edges $set_index] [$core xMax]]
  foreach gap $gap_names {x_lo x_hi} $x_values {
    dict set regions "set$set_index $gap" [list gap $gap $x_lo $y_lo $x_hi $y_hi]
  }
}
foreach band $band_names {y_lo y_hi} [list [$core yMin] $south_lo $south_hi $north_lo $north_hi [$core yMax]] {
  dict set regions $band [list band $band [$core xMin] $y_lo [$core xMax] $y_hi]
}
dict for {name region} $regions {
  lassign $region kind key x_lo y_lo x_hi y_hi
  if {$x_hi < $x_lo || $y_hi < $y_lo} {
    fail "$name runs from [um $x_lo] [um $y_lo] to [um $x_hi] [um $y_hi] um"
  }
}
if {$failed > 0} {
  finish
}

# Track grids and rules of the routing layers
foreach layer_name {met1 met2 met3 met4} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$layer eq "NULL" || $grid eq "NULL"} {
    fail "no track grid on $layer_name"
    continue
  }
  set coordinates [expr {$layer_name in {met2 met4} ? [$grid getGridX] : [$grid getGridY]}]
  if {[llength $coordinates] < 2} {
    fail "the $layer_name track grid has fewer than two tracks"
    continue
  }
  set step [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
  # A track is lost to a supply shape that comes within half a wire and a
  # spacing of its centre line
  set keep_off [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set grids $layer_name [list [lindex $coordinates 0] $step [llength $coordinates] $keep_off]
}
if {$failed > 0} {
  finish
}

# Tracks of a layer whose centre lies strictly inside lo..hi
proc track_range {layer_name lo hi} {
  lassign [dict get $::grids $layer_name] origin step count
  set first [expr {max(0, ($lo - $origin) / $step + 1)}]
  set last [expr {min($count - 1, ($hi - $origin - 1) / $step)}]
  return [list $first $last]
}

proc track_count {layer_name lo hi} {
  lassign [track_range $layer_name $lo $hi] first last
  return [expr {max(0, $last - $first + 1)}]
}

# Tracks of lo..hi lost to the given intervals, each widened by margin
proc lost_tracks {layer_name lo hi intervals margin} {
  lassign [track_range $layer_name $lo $hi] first last
  set lost {}
  foreach interval $intervals {
    lassign $interval a b
    lassign [track_range $layer_name [expr {$a - $margin}] [expr {$b + $margin}]] from to
    for {set index [expr {max($from, $first)}]} {$index <= min($to, $last)} {incr index} {
      dict set lost $index 1
    }
  }
  return [dict keys $lost]
}

# Categories of the signal nets
set category_names {write addr1 macro clock readout config other}
set macro_categories {write addr1 macro}
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
proc tag {net name} {
  global category
  set order {clock write addr1 macro readout config other}
  if {![info exists category($net)] || [lsearch $order $name] < [lsearch $order $category($net)]} {
    set category($net) $name
  }
}
foreach net $signal_nets {
  if {[$net getSigType] eq "CLOCK" || [string match clock_trunk_* [$net getName]]} {
    tag $net clock
  }
  foreach iterm [$net getITerms] {
    if {[string match u_config.* [[$iterm getInst] getName]]} {
      tag $net config
    }
  }
}
dict for {set_index banks} $macros {
  dict for {bank inst} $banks {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [regsub {\[.*} [[$iterm getMTerm] getName] {}]
      if {$pin in {din0 addr0 csb0}} {
        tag $net write
      } elseif {$pin in {addr1 csb1}} {
        tag $net addr1
      } else {
        tag $net macro
      }
    }
  }
}
set readout_ports 0
foreach bterm [$block getBTerms] {
  if {![string match readout_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr readout_ports
  tag [$bterm getNet] readout
  foreach iterm [[$bterm getNet] getITerms] {
    foreach port_iterm [[$iterm getInst] getITerms] {
      set net [$port_iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        tag $net readout
      }
    }
  }
}
if {$readout_ports == 0} {
  fail "no readout_* port"
}
foreach net $signal_nets {
  tag $net other
}

# Which gap of a macro row an x range falls in, if any
proc gap_hits {set_index x_lo x_hi} {
  set hits {}
  foreach gap $::gap_names {
    lassign [dict get $::regions "set$set_index $gap"] kind key gap_lo y_lo gap_hi
    if {$x_lo < $gap_hi && $x_hi > $gap_lo} {
      lappend hits "set$set_index $gap"
    }
  }
  return $hits
}

proc box_gaps {box} {
  set hits {}
  foreach set_index {0 1} {
    lassign [dict get $::row_span $set_index] row_lo row_hi
    if {[$box yMin] < $row_hi && [$box yMax] > $row_lo} {
      lappend hits {*}[gap_hits $set_index [$box xMin] [$box xMax]]
    }
  }
  return $hits
}

# Cut lines every 20 um, 10 um in from the start: along x across the
# bands, along y across the gaps
set cut_step [ord::microns_to_dbu 20.0]
proc cut_count {lo hi} {
  return [expr {max(0, ($hi - $lo - $::cut_step / 2) / $::cut_step + 1)}]
}
proc cuts_crossed {lo hi start} {
  set origin [expr {$start + $::cut_step / 2}]
  set first [expr {max(0, int(floor(double($lo - $origin) / $::cut_step)) + 1)}]
  set last [expr {int(ceil(double($hi - $origin) / $::cut_step)) - 1}]
  return [list $first $last]
}

# Routed wiring: every shape in a gap, every segment across a band's cut
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wired 0
foreach net $signal_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x_lo [$shape xMin]
      set x_hi [$shape xMax]
      set y_lo [$shape yMin]
      set y_hi [$shape yMax]
      set is_via [$shape isVia]
      foreach set_index {0 1} {
        lassign [dict get $row_span $set_index] row_lo row_hi
        if {$y_lo < $row_hi && $y_hi > $row_lo} {
          lassign [cuts_crossed $y_lo $y_hi $row_lo] first last
          foreach name [gap_hits $set_index $x_lo $x_hi] {
            lappend in_region($name) $net
            for {set cut $first} {$cut <= $last && !$is_via} {incr cut} {
              lappend across($name,$cut) $net
            }
          }
        }
      }
      if {$is_via} {
        continue
      }
      foreach band $band_names {
        lassign [dict get $regions $band] kind key band_x_lo band_lo band_x_hi band_hi
        if {$y_lo < $band_hi && $y_hi > $band_lo} {
          lassign [cuts_crossed $x_lo $x_hi [$core xMin]] first last
          for {set cut $first} {$cut <= $last} {incr cut} {
            lappend across($band,$cut) $net
          }
        }
      }
    }
  }
}
if {$wired == 0} {
  fail "$::env(CHANNEL_DEF) holds no routed signal net"
  finish
}

# Pins of the cells placed in a gap, for nets that end there
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach name [box_gaps [$inst getBBox]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists category($net)]} {
        lappend in_region($name) $net
      }
    }
  }
}

# Supply shapes: met2 and met4 in the gaps, met1 and met3 at each band cut.
# A via counts on both of its metal layers.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  fail "no supply net"
  finish
}
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      set x_lo [$box xMin]
      set x_hi [$box xMax]
      set y_lo [$box yMin]
      set y_hi [$box yMax]
      foreach layer_name $layers {
        if {$layer_name in {met2 met4}} {
          foreach name [box_gaps $box] {
            dict set supply $name $layer_name [list $x_lo $x_hi] 1
            if {$layer_name eq "met4" && $y_hi - $y_lo > $x_hi - $x_lo} {
              dict set straps $name $x_lo 1
            }
          }
        } elseif {$layer_name in {met1 met3}} {
          foreach band $band_names {
            lassign [dict get $regions $band] kind key band_x_lo band_lo band_x_hi band_hi
            if {$y_lo < $band_hi && $y_hi > $band_lo} {
              lassign [cuts_crossed $x_lo $x_hi [$core xMin]] first last
              for {set cut $first} {$cut <= $last} {incr cut} {
                dict set supply "$band,$cut" $layer_name [list $y_lo $y_hi] 1
              }
            }
          }
        }
      }
    }
  }
}

# Clock trunk buffers in each gap, and the room that rows leave beside
# the macros there
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach name [box_gaps $box] {
    dict lappend taps $name [list [$box xMin] [$box xMax]]
  }
}
proc covered_width {intervals} {
  set width 0
  set reach -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {$b > $reach} {
      incr width [expr {$b - max($a, $reach)}]
      set reach $b
    }
  }
  return $width
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach name [box_gaps $box] {
    lassign [dict get $regions $name] kind key x_lo y_lo x_hi
    dict lappend row_cover $name [list [expr {max($x_lo, [$box xMin])}] [expr {min($x_hi, [$box xMax])}]]
  }
}

# Counts of a region by category, from a list of nets
proc category_counts {nets} {
  global category
  set counts {}
  foreach name $::category_names {
    dict set counts $name 0
  }
  foreach net [lsort -unique $nets] {
    dict incr counts $category($net)
  }
  return $counts
}

proc macro_nets {counts} {
  set sum 0
  foreach name $::macro_categories {
    incr sum [dict get $counts $name]
  }
  return $sum
}

proc all_nets {counts} {
  set sum 0
  dict for {name count} $counts {
    incr sum $count
  }
  return $sum
}

# Fill of a region: macro-input nets over met2 alone in a gap, all nets
# over both layers
proc region_fill {kind counts available} {
  set total [all_nets $counts]
  if {$kind eq "gap"} {
    set lower [dict get $available met2]
    set upper [dict get $available met4]
  } else {
    set lower [dict get $available met1]
    set upper [dict get $available met3]
  }
  set fills {}
  foreach {nets tracks} [list $total [expr {$lower + $upper}] [expr {$kind eq "gap" ? [macro_nets $counts] : 0}] $lower] {
    if {$tracks > 0} {
      lappend fills [expr {100.0 * $nets / $tracks}]
    } elseif {$nets > 0} {
      lappend fills 1e9
    }
  }
  return [expr {[llength $fills] ? [tcl::mathfunc::max 0.0 {*}$fills] : 0.0}]
}

# Gaps: macro-input nets on met2 alone, the rest on met2 and met4
set strap_total 0
set strap_width 0
set strap_lost {met2 0 met4 0}
dict for {name region} $regions {
  lassign $region kind key x_lo y_lo x_hi y_hi
  if {$kind ne "gap"} {
    continue
  }
  set present [llength [lsort -unique [expr {[info exists in_region($name)] ? $in_region($name) : {}}]]]
  set tap_intervals [expr {[dict exists $taps $name] ? [dict get $taps $name] : {}}]
  set available {}
  foreach layer_name {met2 met4} {
    set shapes [expr {[dict exists $supply $name $layer_name] ? [dict keys [dict get $supply $name $layer_name]] : {}}]
    set keep_off [lindex [dict get $grids $layer_name] 3]
    set lost [lost_tracks $layer_name $x_lo $x_hi $shapes $keep_off]
    dict incr strap_lost $layer_name [llength $lost]
    foreach index [lost_tracks $layer_name $x_lo $x_hi $tap_intervals 0] {
      lappend lost $index
    }
    set tracks [track_count $layer_name $x_lo $x_hi]
    dict set available $layer_name [expr {$tracks - [llength [lsort -unique $lost]]}]
    dict set grid_tracks $name $layer_name $tracks
  }

  # Demand on the vertical tracks: the nets across the cut of highest fill.
  # Nets of cells that the base placed in its wide gaps leave a narrow one,
  # so the nets present anywhere in the gap are reported, not counted.
  set counts {}
  set worst_fill -1
  for {set cut 0} {$cut < [cut_count $y_lo $y_hi]} {incr cut} {
    set cut_counts [category_counts [expr {[info exists across($name,$cut)] ? $across($name,$cut) : {}}]]
    set cut_fill [region_fill gap $cut_counts $available]
    if {$cut_fill > $worst_fill} {
      set counts $cut_counts
      set worst_fill $cut_fill
    }
  }

  set strap_count [expr {[dict exists $straps $name] ? [dict size [dict get $straps $name]] : 0}]
  incr strap_total $strap_count
  incr strap_width [expr {$x_hi - $x_lo}]
  set halo [expr {($x_hi - $x_lo) - [covered_width [expr {[dict exists $row_cover $name] ? [dict get $row_cover $name] : {}}]]}]
  dict set result $name [dict create kind gap size [expr {$x_hi - $x_lo}] counts $counts available $available \
    tap [covered_width $tap_intervals] halo $halo strap_count $strap_count present $present]
}

# Bands: the cut of highest fill, against met1 and met3
dict for {name region} $regions {
  lassign $region kind key x_lo y_lo x_hi y_hi
  if {$kind ne "band"} {
    continue
  }
  set worst {}
  for {set cut 0} {$cut < [cut_count $x_lo $x_hi]} {incr cut} {
    set counts [category_counts [expr {[info exists across($name,$cut)] ? $across($name,$cut) : {}}]]
    set available {}
    set grid_total 0
    foreach layer_name {met1 met3} {
      set shapes [expr {[dict exists $supply "$name,$cut" $layer_name] ? [dict keys [dict get $supply "$name,$cut" $layer_name]] : {}}]
      set keep_off [lindex [dict get $grids $layer_name] 3]
      set tracks [track_count $layer_name $y_lo $y_hi]
      dict set available $layer_name [expr {$tracks - [llength [lost_tracks $layer_name $y_lo $y_hi $shapes $keep_off]]}]
      incr grid_total $tracks
    }
    set capacity [expr {[dict get $available met1] + [dict get $available met3]}]
    set fill [expr {$capacity > 0 ? 100.0 * [all_nets $counts] / $capacity : ([all_nets $counts] > 0 ? 1e9 : 0.0)}]
    if {$worst eq "" || $fill > [dict get $worst fill]} {
      set worst [dict create fill $fill counts $counts available $available grid_total $grid_total \
        cut [expr {$x_lo + $cut_step / 2 + $cut * $cut_step}]]
    }
  }
  dict set result $name [dict merge $worst [dict create kind band size [expr {$y_hi - $y_lo}]]]
}

proc fill_text {fill} {
  return [expr {$fill >= 1e9 ? "no tracks" : [format %.1f $fill]}]
}

# Base table
set header [format "%-12s %8s" region um]
foreach name $category_names {
  append header [format " %7s" $name]
}
append header [format " %6s %6s %11s %6s %8s  %s" nets m-in tracks tap fill% note]
puts "\nbase: $::env(CHANNEL_DEF)"
puts "tracks: met2+met4 in a gap, met1+met3 in a band, after supply shapes and clock taps"
puts $header
dict for {name row} $result {
  dict with row {}
  set line [format "%-12s %8.2f" $name [um $size]]
  foreach category_name $category_names {
    append line [format " %7d" [dict get $counts $category_name]]
  }
  if {$kind eq "gap"} {
    set tracks "[dict get $available met2]+[dict get $available met4]"
    set note "$present nets in the gap, $strap_count straps, rows [format %.2f [um $halo]] um off"
    set tap_text [format %.2f [um $tap]]
  } else {
    set tracks "[dict get $available met1]+[dict get $available met3]"
    set note "cut at x [format %.1f [um $cut]]"
    set tap_text -
  }
  append line [format " %6d %6d %11s %6s %8s  %s" [all_nets $counts] [macro_nets $counts] $tracks $tap_text \
    [fill_text [region_fill $kind $counts $available]] $note]
  puts $line
}

if {$plan eq ""} {
  finish
}

# Plan: measured nets against the tracks of the new sizes. Straps come at
# the base density, rounded up per gap, so a gap narrower than the pitch
# still carries one. Taps keep their base width and need a row beside the
# macros.
set strap_pitch [expr {$strap_total > 0 ? double($strap_width) / $strap_total : 0}]
set sizes [dict create]
foreach name [concat $gap_names $band_names] value $plan {
  dict set sizes $name [ord::microns_to_dbu $value]
}
puts "\nplan: $plan um, fill limit $limit %"
puts [format "%-12s %8s %8s %6s %6s %11s %8s  %s" region base_um plan_um nets m-in tracks fill% result]
dict for {name row} $result {
  dict with row {}
  set size_key [expr {$kind eq "gap" ? [lindex $name 1] : $name}]
  set new_size [dict get $sizes $size_key]
  if {$kind eq "gap"} {
    set strap_count [expr {$strap_pitch > 0 ? int(ceil(double($new_size) / $strap_pitch)) : 0}]
    set new_available {}
    foreach layer_name {met2 met4} {
      lassign [dict get $grids $layer_name] origin step
      set per_strap [expr {$strap_total > 0 ? double([dict get $strap_lost $layer_name]) / $strap_total : 0}]
      set tracks [expr {int(floor(double(max(0, $new_size - $tap)) / $step)) - int(ceil($strap_count * $per_strap))}]
      dict set new_available $layer_name [expr {max(0, $tracks)}]
    }
    set tracks_text "[dict get $new_available met2]+[dict get $new_available met4]"
    set room [expr {$new_size - $halo}]
    if {$tap > 0 && $room < $tap} {
      fail "$name: [format %.2f [um $new_size]] um leaves [format %.2f [um $room]] um of row beside the macros, less than the [format %.2f [um $tap]] um clock tap"
    }
  } else {
    set new_available {}
    foreach layer_name {met1 met3} {
      lassign [dict get $grids $layer_name] origin step
      set base_tracks [track_count $layer_name [lindex [dict get $regions $name] 3] [lindex [dict get $regions $name] 5]]
      set kept [expr {$base_tracks > 0 ? double([dict get $available $layer_name]) / $base_tracks : 0}]
      dict set new_available $layer_name [expr {int(floor($new_size / $step * $kept))}]
    }
    set tracks_text "[dict get $new_available met1]+[dict get $new_available met3]"
  }
  set fill [region_fill $kind $counts $new_available]
  set verdict ok
  if {$fill > $limit} {
    set verdict over
    set fill_words [expr {$fill >= 1e9 ? "no tracks for them" : "fill [fill_text $fill] % over $limit %"}]
    fail "$name: [all_nets $counts] nets ([macro_nets $counts] into macros) on $tracks_text tracks of [format %.2f [um $new_size]] um, $fill_words"
  }
  puts [format "%-12s %8.2f %8.2f %6d %6d %11s %8s  %s" $name [um $size] [um $new_size] [all_nets $counts] \
    [macro_nets $counts] $tracks_text [fill_text $fill] $verdict]
}
finish
