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
# shared constraints that the mode file sources are copied in line, so the
# filter reaches their driving cell too.
proc without_driving_cell {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set kept ""
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> shared]} {
      append kept [without_driving_cell $shared]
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
