# Timing of the metal-only layout: limits of the change's nets at the slow
# corner, and setup and hold at each corner and mode
#
# openroad -no_init -exit eco/metal_timing.tcl, with METAL_DEF, METAL_NETS and
# the kit's files set as in the Makefile. Each corner and mode is timed in a
# session of its own, which this script starts on itself. Exits 1 if a change
# net is over a slew or capacitance limit, or a session gives no figures.

set sessions {
  ss_100C_1v60 func
  ss_100C_1v60 shift
  ff_n40C_1v95 func
  ff_n40C_1v95 shift
}
set libraries {ss_100C_1v60 {SLOW_LIB max} ff_n40C_1v95 {FAST_LIB min}}

foreach variable {METAL_DEF METAL_NETS TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_LIB RC_RULES_DIR} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}

if {![info exists ::env(METAL_CORNER)]} {
  set failures 0
  set rows {}
  foreach {corner mode} $sessions {
    set ::env(METAL_CORNER) $corner
    set ::env(METAL_MODE) $mode
    if {[catch {exec openroad -no_init -exit [info script] 2>@1} output]} {
      puts $output
      puts "FAIL the session of $corner $mode ended in an error"
      incr failures
      continue
    }
    set found 0
    foreach line [split $output \n] {
      if {[regexp {^(NET|FAIL) } $line]} {
        puts $line
        if {[string match FAIL* $line]} {
          incr failures
        }
      } elseif {[regexp {^FIGURES (.*)$} $line -> figures]} {
        lappend rows $figures
        incr found
      }
    }
    if {$found != 1} {
      puts $output
      puts "FAIL the session of $corner $mode gave no figures"
      incr failures
    }
  }
  puts [format "%-14s %-6s %10s %10s" corner mode setup_ns hold_ns]
  foreach row $rows {
    dict with row {
      puts [format "%-14s %-6s %10.3f %10.3f" $corner $mode $setup $hold]
    }
  }
  if {$failures > 0} {
    puts "metal_timing: $failures failures on $::env(METAL_DEF)"
    exit 1
  }
  puts "metal_timing: every change net of $::env(METAL_DEF) within its slew and capacitance limits"
  exit 0
}

# Session of one corner and mode
set corner $::env(METAL_CORNER)
set mode $::env(METAL_MODE)
lassign [dict get $libraries $corner] library rc
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env($library)
read_liberty $::env(SRAM_LIB)
read_def $::env(METAL_DEF)

source scripts/layout_parasitics.tcl
set ::clock_tree_built 1
read_sdc eco/$mode.sdc
set_propagated_clock [all_clocks]
layout_parasitics 1 $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre \
  [file join [file dirname $::env(METAL_DEF)] metal_timing_${corner}_$mode.spef]

# Slew and load of each change net against Liberty's and the SDC's limits.
# A tie cell's output has neither, and its nets are constant.
if {$corner eq "ss_100C_1v60" && $mode eq "func"} {
  set source [open $::env(METAL_NETS)]
  set names [split [string trim [read $source]] \n]
  close $source
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts "FAIL net $name is not in the layout"
      continue
    }
    set scratch [file join [file dirname $::env(METAL_DEF)] metal_timing_net.rpt]
    report_check_types -max_slew -max_capacitance -net $net -verbose -digits 3 > $scratch
    set report [open $scratch]
    set text [read $report]
    close $report
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set tie [expr {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq "sky130_fd_sc_hd__conb_1"}]
    set figures {}
    foreach check {slew capacitance} {
      if {[regexp "max $check\\n\\s*Pin (\\S+) \\S\\n\\s*max $check\\s+(\\S+)\\n\\s*$check\\s+(\\S+)" $text -> pin limit value]} {
        lappend figures $check $value $limit
        if {$value > $limit} {
          puts "FAIL $name: $check $value over $limit at $pin"
        }
      } elseif {[llength $drivers] > 0 && !$tie} {
        puts "FAIL $name: no $check check in the report"
      }
    }
    puts "NET $name $figures"
  }
}

puts "FIGURES [list corner $corner mode $mode setup [format %.3f [worst_slack -max]] \
  hold [format %.3f [worst_slack -min]]]"
