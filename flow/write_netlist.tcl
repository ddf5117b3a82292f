# Netlist of the placed design for the equivalence check, without the scan
# outputs, which the RTL ties low

source flow/setup.tcl

set block [ord::get_db_block]
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  odb::dbBTerm_destroy $port
}
write_verilog $::env(EQUIV_NETLIST)
