# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop of the kit has a scan twin named with a leading s, with the
# same pins and SCD and SCE added. The twin is a new instance, so that it
# can take the old one's name and connections.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: [$master getName] has no scan twin"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan flops: $swapped"
global_connect
