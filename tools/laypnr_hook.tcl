# laypnr settings, sourced by flow/setup.tcl

# Wire estimates from sky130A's extraction rules at the slow corner
set_extraction_rules_file $::env(RC_RULES)

# The tree builder trades skew for timing unless a limit bounds it. The
# skew budget is 0.6 ns, and the rest is left for routing.
set tree_options {-max_skew 0.3}
