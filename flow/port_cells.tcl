# Port cells named after their ports
#
# The buffers and diodes on a port's net take the port's name, such as
# port_readout_data_18 for readout_data[18], so that an ECO can list the
# cells of a moved bus by a pattern. Clock ports keep the tree's names.
proc name_port_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set base port_[regsub -all {\[(\d+)\]} [$bterm getName] {_\1}]
    set cells {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![$master isSequential]
          && [regexp {__(buf|clkbuf|dlygate\w*|inv|clkinv|diode)_\d+$} [$master getName]]} {
        lappend cells [$iterm getInst]
      }
    }
    set index 0
    foreach inst [lsort -command compare_names $cells] {
      set name [expr {$index == 0 ? $base : "${base}_$index"}]
      if {[$inst getName] ne $name} {
        $inst rename $name
        incr renamed
      }
      incr index
    }
  }
  puts "port cells renamed: $renamed"
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}
