# Two abstracts of the block compared pin by pin
#
# tclsh scripts/compare_lef.tcl [-shapes] START.lef FINAL.lef
#
# Every PIN block must be the same text in both, and every other line the
# same in the same order. Only the order of the PIN blocks may differ: a
# database read from DEF lists the supply pins first. Exits 1 otherwise.
# With -shapes, the ANTENNA lines are left out of the pins, for a layout of
# its own behind the same pins: their figures follow the wiring inside.

set antenna_lines 1
if {[lindex $argv 0] eq "-shapes"} {
  set antenna_lines 0
  set argv [lrange $argv 1 end]
}
lassign $argv start_lef final_lef

proc read_abstract {path} {
  set source [open $path]
  set pins {}
  set rest {}
  set pin ""
  while {[gets $source line] >= 0} {
    if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set block [list $line]
      lappend rest "PIN"
      continue
    }
    if {$pin ne ""} {
      if {!$::antenna_lines && [regexp {^\s*ANTENNA} $line]} {
        continue
      }
      lappend block $line
      if {[string trim $line] eq "END $pin"} {
        dict set pins $pin $block
        set pin ""
      }
      continue
    }
    lappend rest $line
  }
  close $source
  if {$pin ne ""} {
    error "$path: PIN $pin has no END"
  }
  if {[dict size $pins] == 0} {
    error "$path: no pins"
  }
  return [list $pins $rest]
}

lassign [read_abstract $start_lef] start_pins start_rest
lassign [read_abstract $final_lef] final_pins final_rest
set failures 0
dict for {name block} $start_pins {
  if {![dict exists $final_pins $name]} {
    puts "FAIL pin $name is missing from $final_lef"
    incr failures
  } elseif {[dict get $final_pins $name] ne $block} {
    puts "FAIL pin $name differs"
    incr failures
  }
}
foreach name [dict keys $final_pins] {
  if {![dict exists $start_pins $name]} {
    puts "FAIL pin $name is new in $final_lef"
    incr failures
  }
}
if {$start_rest ne $final_rest} {
  puts "FAIL the abstract differs outside its pins (outline, obstructions or header)"
  incr failures
}
if {$failures > 0} {
  puts "compare_lef: $failures differences"
  exit 1
}
set compared [expr {$antenna_lines ? "pins" : "pins without their antenna figures"}]
puts "compare_lef: $final_lef equals $start_lef, [dict size $start_pins] $compared and the obstructions"
