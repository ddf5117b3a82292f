# Clock figures of a placed tree as the tree stage estimates them
#
# Run in the place-and-route tool with DB_IN (a tree-stage database),
# PLACED_CORNER (ss_100C_1v60 or ff_n40C_1v95), SDC_FILE and the kit's
# files set as in the Makefile. With WIRE_RC_FILE, the wires take the
# figures of that hook file's set_measured_wire_rc, else the flow's own.

set corner $::env(PLACED_CORNER)
set library [dict get {ss_100C_1v60 SLOW_LIB ff_n40C_1v95 FAST_LIB} $corner]
set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set flow_corner [dict get {ss_100C_1v60 slow ff_n40C_1v95 fast} $corner]
define_corners $flow_corner
read_liberty $::env($library)
read_liberty $::env(SRAM_LIB)
read_db $::env(DB_IN)

# Wire setting of the tree stage
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set wire_rc flow
if {[info exists ::env(WIRE_RC_FILE)]} {
  source $::env(WIRE_RC_FILE)
  set ::measured_wire_rc [dict filter $::measured_wire_rc key $flow_corner]
  set_measured_wire_rc
  set wire_rc [file tail $::env(WIRE_RC_FILE)]
}

set ::test_pins_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sinks of clk: registers and the macros' clock pins
set registers {}
set register_of {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend registers $pin
    dict set register_of [get_full_name [get_cells -of_objects $pin]] $pin
  }
}
set macro_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]] {
  if {[get_property $pin is_clock]} {
    lappend macro_pins $pin
  }
}

set register_times [lmap pin $registers {get_property $pin arrival_max_rise}]
set all_times [concat $register_times [lmap pin $macro_pins {get_property $pin arrival_max_rise}]]
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set insertion [tcl::mathfunc::max {*}$all_times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]

# Port registers, as in the clock report
set port_cells {}
foreach pin [get_fanout -from [get_ports {lane*_data[*] lane*_valid readout_ready}] -endpoints_only -flat] {
  lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports {lane*_ready readout_data[*] readout_valid readout_last}] -startpoints_only -flat] {
  lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
set port_offset 0.0
foreach name [lsort -unique $port_cells] {
  if {[dict exists $register_of $name]} {
    set offset [expr {abs([get_property [dict get $register_of $name] arrival_max_rise] - $mean)}]
    set port_offset [expr {max($port_offset, $offset)}]
  }
}

puts [format "PLACED %s %s sinks %d macro %d insertion %.3f skew %.3f mean %.3f port_offset %.3f" $corner $wire_rc \
  [llength $all_times] [llength $macro_pins] $insertion $skew $mean $port_offset]
