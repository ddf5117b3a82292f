kind = "block"
kit = "sky130hd"
cells = 33000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
workload = "test=workload"
corner = "tt_025C_1v80"
mode = "func"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["timebase_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["readout*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 6.9]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_increments_per_cycle"
min = 3.0

[[goal]]
figure = "die_area_um2"
min = 4100000
max = 4200000

[[goal]]
figure = "power_mw"
max = 85.0
