# Clock tree figures of a layout at each corner and mode, held to their targets
#
# openroad -no_init -exit scripts/clock_report.tcl, with CLOCK_DEF naming the
# layout, CLOCK_SDC_DIR the folder of its level's func.sdc and shift.sdc
# (constraints if unset), and the kit's files set as in the Makefile. Each
# corner is timed in an openroad session of its own, which this script
# starts on itself with CLOCK_CORNER set. A routed layout is extracted with the corner's rules, a
# placed one is estimated. Exits 1 if a figure is over its target or a
# session gives no figures.

set corners {
  ss_100C_1v60 {SLOW_LIB max}
  ff_n40C_1v95 {FAST_LIB min}
}

# Modes of the layout's own level
set sdc_dir constraints
if {[info exists ::env(CLOCK_SDC_DIR)]} {
  set sdc_dir $::env(CLOCK_SDC_DIR)
}
set modes [list func $sdc_dir/func.sdc shift $sdc_dir/shift.sdc]

# Targets in ns; CLOCK_TARGETS overrides them as "insertion skew port"
set targets {3.5 0.6 0.5}
if {[info exists ::env(CLOCK_TARGETS)]} {
  set targets $::env(CLOCK_TARGETS)
}
lassign $targets insertion_target skew_target port_target

foreach variable {CLOCK_DEF TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_LIB RC_RULES_DIR} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
if {![file exists $::env(CLOCK_DEF)]} {
  puts "FAIL no layout $::env(CLOCK_DEF)"
  exit 1
}
foreach {mode sdc} $modes {
  if {![file exists $sdc]} {
    puts "FAIL no constraints $sdc for $mode"
    exit 1
  }
}

# Driver: one session a corner, then the table
if {![info exists ::env(CLOCK_CORNER)]} {
  set failures 0
  set rows {}
  foreach {corner setting} $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_init -exit [info script] 2>@1} output]} {
      puts $output
      puts "FAIL the session of $corner ended in an error"
      incr failures
      continue
    }
    set found 0
    foreach line [split $output \n] {
      if {[regexp {^FIGURES (.*)$} $line -> figures]} {
        lappend rows $figures
        incr found
      } elseif {[string match "farthest port register*" $line]} {
        puts "$corner: $line"
      }
    }
    if {$found != [llength $modes] / 2} {
      puts $output
      puts "FAIL the session of $corner gave $found of [expr {[llength $modes] / 2}] modes"
      incr failures
    }
  }
  unset ::env(CLOCK_CORNER)

  puts "clock_report: modes from [join [dict values $modes] { and }]"
  puts [format "%-14s %-6s %7s %6s %8s %8s %10s %10s %8s" corner mode sinks macro insertion skew port_regs port_mean port_off]
  foreach row $rows {
    dict with row {
      puts [format "%-14s %-6s %7d %6d %8.3f %8.3f %10d %10.3f %8.3f" \
        $corner $mode $sinks $macro_pins $insertion $skew $port_registers $mean $port_offset]
      if {$insertion > $insertion_target} {
        puts "FAIL $corner $mode: insertion delay $insertion ns is over $insertion_target ns"
        incr failures
      }
      if {$skew > $skew_target} {
        puts "FAIL $corner $mode: skew $skew ns is over $skew_target ns"
        incr failures
      }
      if {$port_offset > $port_target} {
        puts "FAIL $corner $mode: a port register lies $port_offset ns from the mean, over $port_target ns"
        incr failures
      }
    }
  }
  if {$failures > 0} {
    puts "clock_report: $failures failures on $::env(CLOCK_DEF)"
    exit 1
  }
  puts "clock_report: $::env(CLOCK_DEF) meets $insertion_target ns insertion, $skew_target ns skew and $port_target ns at the port registers"
  exit 0
}

# Session of one corner
set corner $::env(CLOCK_CORNER)
lassign [dict get $corners $corner] library rc
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env($library)
read_liberty $::env(SRAM_LIB)
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# Parasitics: extracted where the layout is routed
source [file join [file dirname [info script]] layout_parasitics.tcl]
set routed [layout_is_routed]
set ::clock_tree_built 1
read_sdc [dict get $modes func]
layout_parasitics $routed $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre \
  [file join [file dirname $::env(CLOCK_DEF)] clock_report_$corner.spef]

# Figures of each mode
source [file join [file dirname [info script]] clock_figures.tcl]
foreach {mode sdc} $modes {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  try {
    set figures [clock_figures]
  } trap CLOCK_FIGURES message {
    puts "FAIL $corner $mode: $message"
    exit 1
  }
  dict with figures {}

  puts "farthest port register in $mode: $farthest"
  puts "FIGURES [list corner $corner mode $mode sinks $sinks macro_pins $macro_pins \
    insertion [format %.3f $insertion] skew [format %.3f $skew] port_registers $port_registers \
    mean [format %.3f $mean] port_offset [format %.3f $port_offset]]"
}
