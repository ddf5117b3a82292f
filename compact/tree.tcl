# Clock tree step of the derivative, called by the tree stage

# The register taps of the narrower die end up to 0.6 ns apart, so the
# early taps are held back as in the low-power revision
source flow/tap_balance.tcl

proc hook_after_tree {} {
  balance_taps
}
