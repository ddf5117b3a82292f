# Scan chains by location: chains 0 to 7 on clk, chain 8 on timebase_clk

set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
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
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  dict set flops $inst [clock_port [$clock_pin getNet]]
}

# A flop whose Q feeds only the D of another flop on its clock stays just
# ahead of it in the chain. That keeps each synchronizer's stages together,
# so no chain ends on a first stage and a first stage feeds nothing else.
set next {}
set previous {}
dict for {inst clock} $flops {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set target [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $flops $target] && [dict get $flops $target] eq $clock} {
    dict set next $inst $target
    dict set previous $target $inst
  }
}

# Strings of flops, each placed at its first flop
set strings {}
set taken {}
dict for {inst clock} $flops {
  if {[dict exists $previous $inst] || [dict exists $taken $inst]} {
    continue
  }
  set members {}
  set member $inst
  while {1} {
    lappend members $member
    dict set taken $member 1
    if {![dict exists $next $member] || [dict exists $taken [dict get $next $member]]} {
      break
    }
    set member [dict get $next $member]
  }
  set origin [$inst getOrigin]
  dict lappend strings $clock [list [lindex $origin 0] [lindex $origin 1] $members]
}
dict for {inst clock} $flops {
  if {![dict exists $taken $inst]} {
    set origin [$inst getOrigin]
    dict lappend strings $clock [list [lindex $origin 0] [lindex $origin 1] [list $inst]]
  }
}

# Serpentine order in bands of 50 um, north to south, alternating direction
proc serpentine {strings} {
  set band_height [ord::microns_to_dbu 50]
  set banded {}
  foreach string $strings {
    lassign $string x y
    set band [expr {-($y / $band_height)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend banded [list $band $key $string]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Cut a list of strings, west to east, into parts of nearly equal flop counts
proc split_west_to_east {strings parts} {
  set total 0
  foreach string $strings {
    incr total [llength [lindex $string 2]]
  }
  set groups {}
  set group {}
  set count 0
  set part 1
  foreach string [lsort -integer -index 0 $strings] {
    lappend group $string
    incr count [llength [lindex $string 2]]
    if {$part < $parts && $count >= $part * $total / double($parts)} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group

  # A synchronizer's stages stay together, so a cut can leave parts two or
  # more flops apart. Strings then move across the cuts, from the largest
  # part towards the smallest, until every part is within one flop.
  for {set round 0} {$round < 1000} {incr round} {
    set sizes [lmap group $groups {flop_count $group}]
    set largest [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
    set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
    if {[lindex $sizes $largest] - [lindex $sizes $smallest] <= 1} {
      break
    }
    if {$largest < $smallest} {
      for {set index $largest} {$index < $smallest} {incr index} {
        set moved [lindex $groups $index end]
        lset groups $index [lrange [lindex $groups $index] 0 end-1]
        lset groups [expr {$index + 1}] [linsert [lindex $groups [expr {$index + 1}]] 0 $moved]
      }
    } else {
      for {set index $largest} {$index > $smallest} {incr index -1} {
        set moved [lindex $groups $index 0]
        lset groups $index [lrange [lindex $groups $index] 1 end]
        lset groups [expr {$index - 1}] [linsert [lindex $groups [expr {$index - 1}]] end $moved]
      }
    }
  }
  return $groups
}

proc flop_count {strings} {
  set count 0
  foreach string $strings {
    incr count [llength [lindex $string 2]]
  }
  return $count
}

set chains {}
foreach group [split_west_to_east [dict get $strings clk] 8] {
  lappend chains [serpentine $group]
}
lappend chains [serpentine [dict get $strings timebase_clk]]
foreach clock [dict keys $strings] {
  if {$clock ne "clk" && $clock ne "timebase_clk"} {
    error "scan flops on an unknown clock '$clock'"
  }
}

# Stitch each chain from scan_in to scan_out
proc flop_output {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

set report [open $::report_dir/scan_chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach string [lindex $chains $chain] {
    foreach inst [lindex $string 2] {
      [$inst findITerm SCD] connect $net
      set net [flop_output $inst]
      incr length
    }
  }

  # scan_out is tied low in the RTL: take it off its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts $report "chain $chain flops $length"
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
