# Copy of a routed layout with clk1 of its first SRAM off the clock tree, on
# which scripts/clock_report.tcl must fail (make clock-report-test)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CLOCK_TEST_DEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  puts "FAIL no SRAM in $::env(CLOCK_TEST_DEF)"
  exit 1
}

# Only the instance's connection is taken away. The net keeps its routed
# wire, so extraction sees the same tree.
set macro [lindex [lsort $macros] 0]
set iterm [[$block findInst $macro] findITerm clk1]
puts "clock_pin_off: $macro/clk1 taken off [[$iterm getNet] getName]"
$iterm disconnect
write_def $::env(BAD_DEF)
