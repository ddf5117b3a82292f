# Clock figures of a placed tree as the tree stage estimates them
#
# Run in the place-and-route tool with DB_IN (a tree-stage database),
# PLACED_CORNER (ss_100C_1v60 or ff_n40C_1v95), SDC_FILE and the kit's
# files set as in the Makefile. Without WIRE_RC_FILE, the wires take the
# flow's own setting, which is the extraction rules for both kinds. With
# it, the signal wires take that hook file's set_measured_wire_rc and the
# clock wires met4's figures, as after the speed grade's tree hook. Exits 1
# if clk lacks registers or port registers, or a macro clock pin is off clk.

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

# Measured signal figures. A set_wire_rc after the extraction rules ends
# them for the clock wires too, although it names only -signal, so the
# clock falls back to the met4 figures set above.
if {[info exists ::env(WIRE_RC_FILE)]} {
  source $::env(WIRE_RC_FILE)
  set ::measured_wire_rc [dict filter $::measured_wire_rc key $flow_corner]
  set_measured_wire_rc
  set wire_rc measured_signal_met4_clock
}

set ::test_pins_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Figures of clk, as in the clock report
source [file join [file dirname [info script]] clock_figures.tcl]
try {
  set figures [clock_figures]
} trap CLOCK_FIGURES message {
  puts "FAIL $corner $wire_rc: $message"
  exit 1
}
dict with figures {}

puts [format "PLACED %s %s sinks %d macro %d insertion %.3f skew %.3f mean %.3f port_offset %.3f" $corner $wire_rc \
  $sinks $macro_pins $insertion $skew $mean $port_offset]
