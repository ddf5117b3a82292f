# Run-time copy of the SRAM LEF with its met4 supply bars drawn out to the
# macro's south and north edges, and a gate area on each input pin.
#
# The kit's abstract fences the ends of the bars with met4 obstructions,
# where the layout holds no met4, so the block grid could reach the supply
# only through met5. The copy extends the bar pins over those gaps and cuts
# the obstructions back, and flow/pdn.tcl draws the same metal there.
#
# tclsh flow/sram_lef.tcl KIT_LEF COPY_LEF

lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

proc number {value} {
  return [string trimright [string trimright [format %.3f $value] 0] .]
}

# Bars and the macro height
set bars {}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set macro_height $height
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  }
  if {$pin in {vccd1 vssd1} && $layer eq "met4" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    lappend bars [list $x1 $y1 $x2 $y2]
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
# The obstructions give way by the met4 spacing on each side of a bar's end.
# The router merges them into one wide shape, which asks 0.4 um, not 0.3.
set spacing 0.4
set gaps {}
foreach bar $bars {
  lassign $bar x1 y1 x2 y2
  set gap_x1 [expr {$x1 - $spacing}]
  set gap_x2 [expr {$x2 + $spacing}]
  lappend gaps [list $gap_x1 0 $gap_x2 $y1] [list $gap_x1 $y2 $gap_x2 $macro_height]
}

# What is left of a rectangle after a gap is cut out of it
proc cut {rect gap} {
  lassign $rect x1 y1 x2 y2
  lassign $gap gx1 gy1 gx2 gy2
  if {$x2 <= $gx1 || $gx2 <= $x1 || $y2 <= $gy1 || $gy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$x1 < $gx1} {
    lappend pieces [list $x1 $y1 $gx1 $y2]
  }
  if {$gx2 < $x2} {
    lappend pieces [list $gx2 $y1 $x2 $y2]
  }
  set inner_x1 [expr {max($x1, $gx1)}]
  set inner_x2 [expr {min($x2, $gx2)}]
  if {$y1 < $gy1} {
    lappend pieces [list $inner_x1 $y1 $inner_x2 $gy1]
  }
  if {$gy2 < $y2} {
    lappend pieces [list $inner_x1 $gy2 $inner_x2 $y2]
  }
  return $pieces
}

# The kit's abstract gives no antenna values, so the router would see no
# gate behind an input pin and leave long nets into the macro unprotected.
# Each input gets the gate area of a small cell.
set gate_area 0.06

# Copy, with longer bars, obstructions cut back and gate areas
set output {}
set pin ""
set layer ""
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  }
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2] && $layer eq "met4"} {
    if {$pin in {vccd1 vssd1}} {
      lappend output "${indent}RECT  $x1 0 $x2 [number $macro_height] ;"
      continue
    }
    if {$in_obstruction} {
      set pieces [list [list $x1 $y1 $x2 $y2]]
      foreach gap $gaps {
        set left {}
        foreach piece $pieces {
          lappend left {*}[cut $piece $gap]
        }
        set pieces $left
      }
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        lappend output "${indent}RECT  [number $px1] [number $py1] [number $px2] [number $py2] ;"
      }
      continue
    }
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  lappend output $line
  if {$pin ne "" && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
    lappend output "${indent}ANTENNAGATEAREA $gate_area ;"
  }
}

set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
