# Design, libraries and constraints for every stage

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $flow_dir $report_dir
set_thread_count $::env(NUM_THREADS)

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Technology and cells
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Slow and fast corners. The SRAM has a typical view only, so both corners
# read it, and the constraints derate it.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

# Netlist or the previous stage
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
  set_routing_layers -signal met1-met4 -clock met1-met4
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# Constraints, with scan enable and test mode free, so that repair sees the
# shift paths in functional mode too
set ::test_pins_free 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# and2_0's npc shape is taller than its neighbours', and beside an abutting
# o21ai_0 it left a notch that breaks npc.2, so repair takes and2_1 instead.
# Synthesis does not use the cell.
set_dont_use sky130_fd_sc_hd__and2_0

# Wire RC for the estimates, the same at both corners
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4

# Settings of the tool that runs the flow: extraction rules, and options
# of the clock tree builder beyond OpenROAD's own
set tree_options {}
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# Settings of a variant of the block, such as a speed grade: each file may
# define procedures hook_NAME, which the stages call at their named points
proc flow_hook {name} {
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}
if {[info exists ::env(FLOW_HOOKS)]} {
  foreach hook $::env(FLOW_HOOKS) {
    source $hook
  }
}
