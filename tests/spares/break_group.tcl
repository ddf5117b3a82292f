# A bad copy of the routed base for scripts/spare_report.tcl: group 17 loses
# its first xor2, input A of group 18's nand4 is taken off its tie, and that
# nand4 loses dont_touch. Run by the place-and-route tool with SPARE_DB,
# BAD_DEF and BAD_DB set (make spare-test); the report must then fail on each
# copy.

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
foreach name {spare_g17_xor2_1 spare_g18_nand4_1} {
  [$block findInst $name] setDoNotTouch 0
}
foreach name {spare_g17_tie_lo spare_g18_tie_lo} {
  [$block findNet $name] setDoNotTouch 0
}
odb::dbInst_destroy [$block findInst spare_g17_xor2_1]
[[$block findInst spare_g18_nand4_1] findITerm A] disconnect
write_def $::env(BAD_DEF)
write_db $::env(BAD_DB)
