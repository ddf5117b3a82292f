# Clock figures of clk on a timed design

# Returns a dict of sinks, macro_pins, insertion, skew, mean, port_registers,
# port_offset and farthest. Missing registers or port registers, and a macro
# clock pin that is missing, unconnected or not reached by clk, raise an
# error with the code CLOCK_FIGURES, so that each caller can report it as a
# failure of its own.
proc clock_figures {} {
  set macro sky130_sram_2kbyte_1rw1r_32x512_8

  # Register clock pins
  set registers {}
  set register_of {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro} {
      lappend registers $pin
      dict set register_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }

  # Macro clock pins, by the names of the master's terminals rather than by
  # the Liberty clock attribute, so that a pin left off the tree is reported
  # as such and not as a skew at zero arrival
  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL"} {
    return -code error -errorcode CLOCK_FIGURES "no master $macro"
  }
  foreach name {clk0 clk1} {
    if {[$master findMTerm $name] eq "NULL"} {
      return -code error -errorcode CLOCK_FIGURES "$macro has no terminal $name"
    }
  }
  set clock [get_clocks clk]
  set macro_pins {}
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    foreach name {clk0 clk1} {
      set pin_name [$inst getName]/$name
      if {[[$inst findITerm $name] getNet] eq "NULL"} {
        lappend faults "$pin_name is not connected"
      } elseif {[lsearch -exact [get_property [get_pins $pin_name] clocks] $clock] < 0} {
        lappend faults "$pin_name is not reached by clk"
      } else {
        lappend macro_pins [get_pins $pin_name]
      }
    }
  }
  if {[llength $faults] > 0} {
    return -code error -errorcode CLOCK_FIGURES [join $faults ", "]
  }
  if {[llength $registers] == 0 || [llength $macro_pins] != 16} {
    return -code error -errorcode CLOCK_FIGURES \
      "[llength $registers] registers and [llength $macro_pins] macro clock pins on clk"
  }

  # Late rising arrivals
  set register_times [lmap pin $registers {get_property $pin arrival_max_rise}]
  set all_times [concat $register_times [lmap pin $macro_pins {get_property $pin arrival_max_rise}]]
  set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set insertion [tcl::mathfunc::max {*}$all_times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]

  # Port registers: the first registers behind the lane and readout_ready
  # inputs, and the last ahead of the lane ready and readout outputs
  set port_cells {}
  foreach pin [get_fanout -from [get_ports {lane*_data[*] lane*_valid readout_ready}] -endpoints_only -flat] {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports {lane*_ready readout_data[*] readout_valid readout_last}] -startpoints_only -flat] {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
  set port_offset 0.0
  set port_count 0
  set farthest ""
  foreach name [lsort -unique $port_cells] {
    if {[dict exists $register_of $name]} {
      set pin [dict get $register_of $name]
      set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
      incr port_count
      if {$offset > $port_offset} {
        set port_offset $offset
        set farthest [get_full_name $pin]
      }
    }
  }
  if {$port_count == 0} {
    return -code error -errorcode CLOCK_FIGURES "no port registers found"
  }

  return [dict create sinks [llength $all_times] macro_pins [llength $macro_pins] insertion $insertion \
    skew $skew mean $mean port_registers $port_count port_offset $port_offset farthest $farthest]
}
