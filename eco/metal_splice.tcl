# Splices the routed change nets of the scratch session into the patched DEF
#
# tclsh eco/metal_splice.tcl PATCHED ROUTED NETS OUT

lassign $argv patched_def routed_def nets_file out_def

proc read_lines {path} {
  set source [open $path]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  return $lines
}

# Entries of the NETS section by net name, and the VIAS section
proc net_entries {lines} {
  set entries {}
  set vias {}
  set section ""
  set name ""
  foreach line $lines {
    if {[regexp {^(NETS|VIAS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (NETS|VIAS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "VIAS"} {
      lappend vias $line
    } elseif {$section eq "NETS"} {
      if {$name eq ""} {
        if {![regexp {^    - (\S+) } $line -> name]} {
          error "unparsed line in NETS: $line"
        }
        set entry {}
      }
      lappend entry $line
      if {[string match "* ;" $line]} {
        dict set entries $name $entry
        set name ""
      }
    }
  }
  if {$name ne ""} {
    error "NETS ends inside the entry of $name"
  }
  return [list $entries $vias]
}

# Connections of an entry: everything ahead of its first property
proc connections {entry} {
  set text [join $entry " "]
  set end [string first " + " $text]
  if {$end < 0} {
    set end [string first " ;" $text]
  }
  return [string trim [string range $text 0 $end]]
}

set patched [read_lines $patched_def]
lassign [net_entries $patched] patched_nets patched_vias
lassign [net_entries [read_lines $routed_def]] routed_nets routed_vias
if {$patched_vias ne $routed_vias} {
  error "the router's DEF defines other vias than the patched DEF"
}

set change_nets [split [string trim [join [read_lines $nets_file] \n]] \n]
foreach name $change_nets {
  if {![dict exists $patched_nets $name] || ![dict exists $routed_nets $name]} {
    error "net $name is missing from one of the DEF files"
  }
  set entry [dict get $routed_nets $name]
  if {[connections [dict get $patched_nets $name]] ne [connections $entry]} {
    error "net $name connects other pins in the router's DEF"
  }
  if {![string match "*+ ROUTED*" [join $entry]]} {
    error "net $name has no wiring in the router's DEF"
  }
  dict set replacement $name $entry
}

# Copy, with each change net's entry taken from the router's DEF
set out [open $out_def w]
set section ""
set skipping 0
set spliced 0
foreach line $patched {
  if {[regexp {^NETS } $line]} {
    set section NETS
  } elseif {[regexp {^END NETS} $line]} {
    set section ""
  } elseif {$section eq "NETS"} {
    if {$skipping} {
      if {[string match "* ;" $line]} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^    - (\S+) } $line -> name] && [dict exists $replacement $name]} {
      puts $out [join [dict get $replacement $name] \n]
      incr spliced
      set skipping [expr {![string match "* ;" $line]}]
      continue
    }
  }
  puts $out $line
}
close $out
if {$spliced != [llength $change_nets]} {
  error "spliced $spliced of [llength $change_nets] nets"
}
puts "spliced: $spliced nets into $out_def"
