# Wire estimates and route repair of the speed grade

# Resistance (kohm/um) and capacitance (pF/um) per routed micron, measured
# with scripts/wire_rc_figures.tcl on run F1's extraction of its final
# layout (ss_100C_1v60 with the max rules, ff_n40C_1v95 with the min rules)
set ::measured_wire_rc {
  slow {signal {1.8014e-03 1.7831e-04} clock {1.9271e-03 1.6777e-04}}
  fast {signal {1.3192e-03 1.4768e-04} clock {1.4990e-03 1.3770e-04}}
}

# Signal nets only. One figure for the clock gives the met3 and met4 trunk
# the leaves' resistance: in run W1 the tree stage then read 0.36 ns more
# insertion and twice the routed skew. Note that any set_wire_rc after the
# extraction rules ends them for the clock wires as well, which then take
# the met4 figures of flow/setup.tcl, so after hook_after_tree the clock
# estimate reads about 0.45 ns less insertion at ss than the rules give.
proc set_measured_wire_rc {} {
  foreach {corner kinds} $::measured_wire_rc {
    lassign [dict get $kinds signal] resistance capacitance
    set_wire_rc -signal -corner $corner -resistance $resistance -capacitance $capacitance
  }
}

# Placement
proc hook_before_placement {} {
  set_measured_wire_rc
}

# Clock tree. No hook_before_tree: the tree stage runs in a session of its
# own, so the builder and the gated-branch step still see the flow's own
# wire setting. Setting met4 again there would replace the estimate from
# the extraction rules that the tool settings read after it.
proc hook_after_tree {} {
  set_measured_wire_rc
  balance_taps
  upsize_latest_tap
  estimate_parasitics -placement

  # Pick the reference register for the port budgets on the new estimate
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Route repair on propagated clocks, with port budgets from the built tree.
# The global-route estimate keeps the flow's own setting.
proc hook_before_route_repair {} {
  estimate_parasitics -global_routing
  puts [format "global route, ideal clocks: setup %.3f ns, hold %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts [format "global route, propagated clocks: setup %.3f ns, hold %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
