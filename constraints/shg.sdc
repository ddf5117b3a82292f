# Constraints of shg, read through func.sdc or shift.sdc, which set sdc_mode

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Core clock
if {![info exists core_period]} {
  set core_period 13.333
}
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Time base clock
if {$sdc_mode eq "shift"} {
  set timebase_period 40.0
} else {
  set timebase_period 100.0
}
create_clock -name timebase_clk -period $timebase_period [get_ports timebase_clk]
set_clock_uncertainty -setup 0.4 [get_clocks timebase_clk]
set_clock_uncertainty -hold 0.05 [get_clocks timebase_clk]

# Scan shift
if {$sdc_mode eq "shift"} {
  # Shift mode holds the scan enable and the test mode asserted, so every
  # flop shifts and the reset synchronizers and macro selects are bypassed.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {![info exists lane_delay]} {
  set lane_delay 4.7
}
if {![info exists readout_delay]} {
  set readout_delay 4.7
}

# Event lanes
set lane_inputs [get_ports {lane*_data[*] lane*_valid}]
set_input_delay {*}$outside -max $lane_delay $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max $lane_delay [get_ports lane*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports lane*_ready]

# Readout
set readout_outputs [get_ports {readout_data[*] readout_valid readout_last}]
set_output_delay {*}$outside -max $readout_delay $readout_outputs
set_output_delay {*}$outside -min 0.0 $readout_outputs
set_input_delay {*}$outside -max $readout_delay [get_ports readout_ready]
set_input_delay {*}$outside -min 0.0 [get_ports readout_ready]

# Scan chains 0 to 7 on clk
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 4.7 $core_scan_ports
set_input_delay {*}$outside -min 0.0 $core_scan_ports
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 4.7 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# Scan chain 8 on timebase_clk
set timebase_outside [at_mean_arrival timebase_clk]
set_input_delay {*}$timebase_outside -max 4.7 [get_ports {scan_in[8]}]
set_input_delay {*}$timebase_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$timebase_outside -max 4.7 [get_ports {scan_out[8]}]
set_output_delay {*}$timebase_outside -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous inputs
# The crossings below have no common clock edge, so each keeps a bound of one
# core period on its wire and logic instead of a setup check, and no hold check.
set crossing_bound $clk_period
# A zero input delay only starts the paths of these inputs, since the timer
# leaves a path from an input without a delay untimed.
set_input_delay 0.0 -clock clk [get_ports {cardiac_trigger respiratory_trigger rst_n}]
set_input_delay 0.0 -clock timebase_clk [get_ports timebase_rst_n]

# Both triggers enter two-flop synchronizers in the clk domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {cardiac_trigger respiratory_trigger}]
# Hold is meaningless on a trigger that has no clock of its own.
set_false_path -hold -from [get_ports {cardiac_trigger respiratory_trigger}]

# Both resets are asserted asynchronously and released through reset synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n timebase_rst_n}]
# The reset synchronizers settle the release, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n timebase_rst_n}]

if {$sdc_mode eq "func" && [info exists ::test_pins_free] && $::test_pins_free} {
  # The layout flow leaves scan enable and test mode free in functional mode,
  # so that its hold repair also covers the shift paths.
  set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode}]
  # Scan enable and test mode are static in functional operation.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  # They change only while the clocks are stopped, so no hold check applies.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "func"} {
  # Functional operation holds scan enable and test mode low, so the reset
  # synchronizers and the macro selects are in their functional paths.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Time base crossing
set timebase_sources [get_cells -hierarchical {*count_gray* *running_flag*}]
# The Gray-coded time count and its running flag enter two-flop synchronizers
# in the clk domain. Bounding every bit to one core period keeps each sample
# within one step of the count.
set_max_delay $crossing_bound -ignore_clock_latency -from $timebase_sources -to [get_clocks clk]
# The synchronizers take any arrival, so no hold check applies across the crossing.
set_false_path -hold -from $timebase_sources -to [get_clocks clk]

# SRAM address and mask pins
# The macro Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no cell
# meets. The flow reads a copy without that limit, so the limit of the design
# binds these pins, at the cells' own limit of 1.5 ns.
set_max_transition 1.5 [current_design]
