# Wiring of two DEF files compared net by net
#
# tclsh scripts/compare_wiring.tcl START FINAL CHANGE_NETS
#
# Only the nets listed in CHANGE_NETS may differ or be new. Clock nets and the
# special nets must be equal; no net may go. Exits 1 otherwise.

lassign $argv start_def final_def nets_file

# Nets of a DEF: name to use and the sorted statements of its wiring, and the
# text of the special nets
proc read_nets {path} {
  set source [open $path]
  set nets {}
  set special {}
  set section ""
  set entry ""
  while {[gets $source line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "SPECIALNETS"} {
      append special $line\n
    } elseif {$section eq "NETS"} {
      append entry " " [string trim $line]
      if {[string match "* ;" $line]} {
        if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
          error "$path: unparsed net entry: [string range $entry 0 80]"
        }
        set use SIGNAL
        regexp {\+ USE (\S+)} $entry -> use
        set wiring {}
        set start [string first "+ ROUTED" $entry]
        if {$start >= 0} {
          set text [string range $entry [expr {$start + 8}] end-2]
          set wiring [lsort [lmap statement [split [regsub -all { NEW } $text \n] \n] {string trim $statement}]]
        }
        dict set nets $name [list $use $wiring]
        set entry ""
      }
    }
  }
  close $source
  if {[dict size $nets] == 0} {
    error "$path: no nets"
  }
  return [list $nets $special]
}

lassign [read_nets $start_def] start start_special
lassign [read_nets $final_def] final final_special
set source [open $nets_file]
set change_nets [split [string trim [read $source]] \n]
close $source

set failures 0
set rerouted {}
set clock_nets 0
set clock_differ 0
dict for {name content} $start {
  lassign $content use wiring
  if {![dict exists $final $name]} {
    puts "FAIL net $name is gone"
    incr failures
    continue
  }
  set now [lindex [dict get $final $name] 1]
  if {$use eq "CLOCK"} {
    incr clock_nets
    if {$now ne $wiring} {
      puts "FAIL clock net $name has other wiring"
      incr clock_differ
      incr failures
    }
  }
  if {$now ne $wiring} {
    lappend rerouted $name
    puts "net $name: [llength $wiring] wire statements before, [llength $now] after"
    if {$name ni $change_nets} {
      puts "FAIL net $name is not a change net, but its wiring differs"
      incr failures
    }
  }
}
set added {}
dict for {name content} $final {
  if {![dict exists $start $name]} {
    lappend added $name
    puts "net $name: new, [llength [lindex $content 1]] wire statements"
    if {$name ni $change_nets} {
      puts "FAIL new net $name is not a change net"
      incr failures
    }
  }
}
foreach name $change_nets {
  if {$name ni $rerouted && $name ni $added} {
    puts "FAIL change net $name has the same wiring as at the start"
    incr failures
  }
}
if {$start_special ne $final_special || $start_special eq ""} {
  puts "FAIL the special nets differ"
  incr failures
}
if {$clock_nets == 0} {
  puts "FAIL no clock nets"
  incr failures
}

puts "nets rerouted: [llength $rerouted] of [dict size $start], new nets: [llength $added]"
puts "clock nets: $clock_nets compared, $clock_differ with other wiring"
puts "special nets: [expr {$start_special eq $final_special ? {equal} : {differ}}]"
if {$failures > 0} {
  puts "compare_wiring: $failures failures"
  exit 1
}
puts "compare_wiring: only the [llength $change_nets] change nets differ"
