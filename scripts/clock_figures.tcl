# Clock figures of clk on a timed design

# Returns a dict of sinks, macro_pins, insertion, skew, mean, port_registers,
# port_offset and farthest. Missing registers, macro clock pins or port
# registers raise an error with the code CLOCK_FIGURES, so that each caller
# can report it as a failure of its own.
proc clock_figures {} {
  set macro sky130_sram_2kbyte_1rw1r_32x512_8

  # Sinks: register clock pins, and the macros' clk0 and clk1
  set registers {}
  set macro_pins {}
  set register_of {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro} {
      lappend macro_pins $pin
    } else {
      lappend registers $pin
      dict set register_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"]] {
    if {[get_property $pin is_clock] && [lsearch -exact $macro_pins $pin] < 0} {
      lappend macro_pins $pin
    }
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
