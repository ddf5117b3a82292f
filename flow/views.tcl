# Hand-off views of a routed database at one corner, or the SDC of one mode
#
# DB_IN names the database, VIEW_SDC_DIR the folder of its func.sdc and
# shift.sdc, VIEWS_DIR the output folder and VIEW_CORNER the corner. Only
# that corner's Liberty is loaded, so the timing model gets its own
# clock-to-output. The slow session also writes the abstract. With VIEW_MODE
# set, the session writes that mode's SDC alone.

set corner $::env(VIEW_CORNER)
set sdc_dir $::env(VIEW_SDC_DIR)
set views_dir $::env(VIEWS_DIR)
set rules_dir $::env(RC_RULES_DIR)
file mkdir $views_dir/logs
set_thread_count $::env(NUM_THREADS)

set corners {
  ss_100C_1v60 {SLOW_LIB max}
  tt_025C_1v80 {TYPICAL_LIB nom}
  ff_n40C_1v95 {FAST_LIB min}
}
lassign [dict get $corners $corner] library rc

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env($library)
read_liberty $::env(SRAM_LIB)
read_db $::env(DB_IN)
set ::clock_tree_built 1

# SDC of a mode, with the port delays resolved against this tree
if {[info exists ::env(VIEW_MODE)]} {
  read_sdc $sdc_dir/$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/$::env(TOP)_$::env(VIEW_MODE).sdc
  exit
}

# Functional constraints without the input driving cell, which would
# otherwise count a slow-corner buffer into every arc of the model. The
# block constraints that the mode file sources are copied in line, so the
# filter reaches their driving cell too.
proc without_driving_cell {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set kept ""
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> included]} {
      append kept [without_driving_cell $included]
    } elseif {![string match "*set_driving_cell*" $line]} {
      append kept $line\n
    }
  }
  return $kept
}
set filtered [open $views_dir/logs/func_views.sdc w]
puts -nonewline $filtered [without_driving_cell $sdc_dir/func.sdc]
close $filtered
read_sdc $views_dir/logs/func_views.sdc
set_propagated_clock [all_clocks]

# Parasitics from sky130A's rules of this corner. The technology LEF gives
# the cuts no resistance, so they get the kit's figures per via, in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
write_spef $views_dir/$::env(TOP)_$corner.spef
read_spef $views_dir/$::env(TOP)_$corner.spef

write_timing_model -library_name $::env(TOP)_$corner $views_dir/$::env(TOP)_$corner.lib

if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(TOP).lef
}

# Clock-to-output of each output on clk at its smallest load, from a model
proc clock_to_output {path} {
  set source [open $path]
  set found {}
  set pin ""
  set timed 0
  set table 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set timed 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set timed 0
    } elseif {[regexp {related_pin : "clk"} $line]} {
      set timed 1
    } elseif {[regexp {timing_type : rising_edge;} $line] && $timed} {
      set timed 2
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table [expr {$timed == 2}]
    } elseif {$table && [regexp {values\("([-0-9.eE+]+)} $line -> delay]} {
      if {![dict exists $found $pin] || $delay < [dict get $found $pin]} {
        dict set found $pin $delay
      }
      set table 0
    }
  }
  close $source
  return $found
}

# A fast model written with the slow corner loaded shows about the slow
# clock-to-output, which hides hold misses at the top, so the fast session
# fails unless every output is well under its slow figure.
if {$corner eq "ff_n40C_1v95"} {
  set slow [clock_to_output $views_dir/$::env(TOP)_ss_100C_1v60.lib]
  set fast [clock_to_output $views_dir/$::env(TOP)_ff_n40C_1v95.lib]
  if {[dict size $slow] == 0 || [dict size $slow] != [dict size $fast]} {
    error "views: [dict size $slow] slow and [dict size $fast] fast outputs with a clock-to-output"
  }
  set ratios {}
  dict for {pin delay} $slow {
    set ratio [expr {[dict get $fast $pin] / $delay}]
    if {$ratio > 0.8} {
      error "views: $pin clock-to-output [dict get $fast $pin] ns fast against $delay ns slow"
    }
    lappend ratios $ratio
  }
  puts [format "views: fast clock-to-output %.3f to %.3f of the slow over %d outputs" \
    [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios] [llength $ratios]]
}
