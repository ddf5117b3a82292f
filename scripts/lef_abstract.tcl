# Reading of a block abstract, shared by the pin checks

# Die size and the shapes of every pin in file order:
# {width height {name {{layer x0 y0 x1 y1} ...} ...}}
proc read_abstract {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "$path: no SIZE"
  }
  set pins {}
  set pin ""
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      dict set pins $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1]
    }
  }
  return [list $width $height $pins]
}
