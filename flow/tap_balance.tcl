# Tap balance of the clock trunk, for the levels whose tree hook calls it

# Trunk tap of a clock pin: the first trunk net above it
proc trunk_tap {iterm} {
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {[string match clock_trunk_*_out [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}

# Latest arrival under each tap, over registers and macro clock pins
proc tap_latest {} {
  set block [ord::get_db_block]
  set latest {}
  set pins [concat [all_registers -clock [get_clocks clk] -clock_pins] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "is_clock == true"]]
  foreach pin $pins {
    set tap [trunk_tap [$block findITerm [get_full_name $pin]]]
    if {$tap eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $tap] || $arrival > [dict get $latest $tap]} {
      dict set latest $tap $arrival
    }
  }
  return $latest
}

# Taps whose latest sink comes 0.25 ns or more before the latest of all get
# a clkbuf_8 ahead of the tap buffer (about 0.2 ns), in rounds, so that
# every tap ends within 0.25 ns of the latest. The cell drives only the tap
# buffer, so the smaller size costs no delay and less power.
proc balance_taps {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set latest [tap_latest]
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    if {$round == 1} {
      dict for {tap arrival} $latest {
        puts [format "tap %-28s latest %.3f ns" $tap $arrival]
      }
    }
    set delayed {}
    dict for {tap arrival} $latest {
      if {$arrival <= $target - 0.25} {
        set buffer [[$block findNet $tap] getFirstOutput]
        set inst [$buffer getInst]
        set location [$inst getLocation]
        insert_buffer -load_pins [list [$inst getName]/A] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
          -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
          -buffer_name clock_tap_delay -net_name clock_tap_delay
        lappend delayed [format "%s %.3f" $tap $arrival]
      }
    }
    puts "tap balance round $round: latest [format %.3f $target] ns, delayed [llength $delayed]: [join $delayed {, }]"
    if {[llength $delayed] == 0} {
      break
    }
  }
}
