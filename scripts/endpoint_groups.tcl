# Worst setup path of every endpoint group of a routed layout at the slow corner
#
#   openroad -no_init -exit scripts/endpoint_groups.tcl
# with GROUP_DEF, GROUP_SPEF (slow corner), GROUP_SDC and the kit's files set
# as in the Makefile. A group is a register or port bus: the endpoint's name
# with every bit index taken out.

foreach variable {GROUP_DEF GROUP_SPEF GROUP_SDC TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB SRAM_LIB} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(GROUP_DEF)
read_spef $::env(GROUP_SPEF)

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GROUP_SPEF)

# Worst path of each endpoint
set groups {}
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {[dict exists $seen $pin]} {
    continue
  }
  dict set seen $pin 1
  set register [regsub {\$_\w+$} [regsub {/[A-Z_0-9]+$} $pin {}] {}]
  set group [regsub -all {\[\d+\]} $register {[*]}]
  dict lappend groups $group [list $slack $pin $start]
}

# Groups by worst slack
set rows {}
dict for {group paths} $groups {
  set worst [lindex [lsort -real -index 0 $paths] 0]
  lappend rows [list $group [llength $paths] {*}$worst]
}
puts [format "%-52s %5s %9s  %s" group ends slack "worst start"]
foreach row [lsort -real -index 2 $rows] {
  lassign $row group count slack pin start
  puts [format "%-52s %5d %9.3f  %s" $group $count $slack $start]
}
puts "endpoint_groups: [llength $rows] groups, worst [format %.3f [lindex [lsort -real -index 2 $rows] 0 2]] ns"
