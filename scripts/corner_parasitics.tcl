# SPEF of a routed layout at the slow and fast corners, extracted as sign-off extracts them
#
# Sourced by a place-and-route session for its procs, or run alone to write
# the SPEF files of a DEF:
#   openroad -no_init -exit scripts/corner_parasitics.tcl
# with SPEF_DEF, SPEF_DIR and the kit's files set as in the Makefile.

set corner_parasitics_script [file normalize [info script]]

# Flow corner, sign-off corner and rules of each
set spef_corners {
  slow {ss_100C_1v60 max}
  fast {ff_n40C_1v95 min}
}

proc rules_dir {} {
  if {[info exists ::env(RC_RULES_DIR)]} {
    return $::env(RC_RULES_DIR)
  }
  return [file dirname $::env(RC_RULES)]
}

# Each corner is extracted in an OpenROAD session of its own, as in sign-off.
# The place-and-route tool's own extraction gave 4% more capacitance on the
# same rules, so it is not used for these figures (runs/parasitics.rst).
proc write_corner_spefs {def dir} {
  if {![file exists $def]} {
    error "write_corner_spefs: no layout $def"
  }
  file mkdir $dir
  foreach {corner setting} $::spef_corners {
    lassign $setting name side
    set spef [file join $dir $name.spef]
    file delete -force $spef
    set ::env(SPEF_DEF) $def
    set ::env(SPEF_FILE) $spef
    set ::env(SPEF_RULES) [file join [rules_dir] rules.openrcx.sky130A.$side.calibre]
    set failed [catch {exec openroad -no_init -exit $::corner_parasitics_script > [file join $dir $name.log] 2>@1} message]
    unset ::env(SPEF_DEF) ::env(SPEF_FILE) ::env(SPEF_RULES)
    if {$failed || ![file exists $spef] || [file size $spef] == 0} {
      error "write_corner_spefs: no SPEF of $corner from $def, see [file join $dir $name.log]: $message"
    }
  }
}

# Reads each corner's SPEF into its corner. The nets named in skip are left
# out, so that they keep the estimates of their new routes.
proc read_corner_spefs {dir {skip {}}} {
  foreach {corner setting} $::spef_corners {
    set spef [file join $dir [lindex $setting 0].spef]
    if {![file exists $spef] || [file size $spef] == 0} {
      error "read_corner_spefs: no SPEF $spef"
    }
    if {[llength $skip]} {
      set kept [file rootname $spef].kept.spef
      filter_spef $spef $kept $skip
      set spef $kept
    }
    read_spef -corner $corner $spef
  }
}

proc filter_spef {spef kept skip} {
  set dropped {}
  foreach name $skip {
    dict set dropped [string map {\\ {}} $name] 1
  }
  set reader [open $spef]
  set writer [open $kept w]
  set names {}
  set in_map 0
  set keep 1
  set left_out 0
  while {[gets $reader line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {[string match {\*D_NET *} $line]} {
      set in_map 0
      set id [lindex [split $line] 1]
      set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
      set keep [expr {![dict exists $dropped [string map {\\ {}} $name]]}]
      if {!$keep} {
        incr left_out
      }
    } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> id name]} {
      dict set names $id $name
    }
    if {$keep} {
      puts $writer $line
    }
  }
  close $reader
  close $writer
  puts "filter_spef: [file tail $spef] without $left_out of [llength $skip] nets"
}

# Extraction of one corner
if {[info exists ::env(SPEF_FILE)]} {
  foreach variable {SPEF_DEF SPEF_RULES TECH_LEF CELL_LEF SRAM_LEF} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(SPEF_DEF)
  source [file join [file dirname $corner_parasitics_script] layout_parasitics.tcl]
  extract_layout $::env(SPEF_RULES) $::env(SPEF_FILE)
} elseif {[info exists ::env(SPEF_DEF)] && [info exists ::env(SPEF_DIR)]} {
  write_corner_spefs $::env(SPEF_DEF) $::env(SPEF_DIR)
}
