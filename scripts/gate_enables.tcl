# Worst setup or hold slack at the enable of each group of clock gates
#
# openroad -no_init -exit scripts/gate_enables.tcl, with ENABLES_DEF naming
# the layout, ENABLES_SPEF its extracted parasitics, ENABLES_LIB the corner's
# Liberty, ENABLES_CHECK max or min, ENABLES_SDC the functional constraints,
# and TECH_LEF, CELL_LEF, SRAM_LEF and SRAM_LIB as in the Makefile. A group is
# the gates whose instance names are equal once their indices are taken out.

foreach variable {ENABLES_DEF ENABLES_SPEF ENABLES_LIB ENABLES_CHECK ENABLES_SDC TECH_LEF CELL_LEF SRAM_LEF SRAM_LIB} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(ENABLES_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(ENABLES_DEF)
set ::clock_tree_built 1
read_sdc $::env(ENABLES_SDC)
read_spef $::env(ENABLES_SPEF)
set_propagated_clock [all_clocks]

# Worst slack of each group
set worst {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
  set name [get_full_name $cell]
  regsub -all {\[[0-9]+\]} $name {[]} group
  regsub -all {[0-9]+} $group {N} group
  set slack [get_property [get_pins $name/GATE] slack_$::env(ENABLES_CHECK)]
  if {![string is double -strict $slack]} {
    puts "FAIL no $::env(ENABLES_CHECK) slack at $name/GATE"
    exit 1
  }
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $name [expr {[dict exists $worst $group] ? [lindex [dict get $worst $group] 2] + 1 : 1}]]
  } else {
    dict set worst $group [lreplace [dict get $worst $group] 2 2 [expr {[lindex [dict get $worst $group] 2] + 1}]]
  }
}
if {[dict size $worst] == 0} {
  puts "FAIL no clock gates in $::env(ENABLES_DEF)"
  exit 1
}
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slack name count
  puts [format "enable %-55s %3d gates  %s slack %+.3f ns  %s" $group $count $::env(ENABLES_CHECK) $slack $name]
}
