# Clock tree steps of the low-power revision, called by the tree stage

# The gates' own trees are built first. The builder then counts the time
# behind each gate when it balances the tap trees above them, so gated and
# free registers on one tap arrive together. Built in one pass, the gated
# registers came about 1 ns after the free ones on the same tap. Both passes
# take clock buffers alone: the builder otherwise sized the gated trees with
# buf_12 and buf_16, which drew more than the clkbuf cells for the same delay.
proc hook_before_tree {} {
  global gate_pins tree_nets tree_options
  set_dont_use {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
  set gated_nets {}
  foreach iterm $gate_pins {
    lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
  clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -clk_nets $gated_nets {*}$tree_options
  set tree_nets [lmap net $tree_nets {expr {$net in $gated_nets ? [continue] : $net}}]
}

source flow/tap_balance.tcl

# Repair may take any buffer again, then the taps are balanced
proc hook_after_tree {} {
  unset_dont_use {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
  balance_taps
}
