# Low-power revision of the compact derivative: its function, outline, pins,
# grid and budgets, with gated macro ports and register groups
include = ["signoff/shg_lowpower.limits.toml", "signoff/shg_compact_power_sources.toml"]
name = "shg_lowpower"
design = "designs/shg_lowpower.json"

[vars]
lowpower = "build/lowpower/flow"

[files]
synth = "build/lowpower/synth/shg.v"
def = "$lowpower/6_final.def"
gds = "$lowpower/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# Scan ports are timed in shift only; the lanes and readout keep their
# functional budgets there too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["lane*"]
modes = ["shift"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["readout*"]
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 6.9]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lowpower/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["u_set*_bank*.u_macro/addr0*", "u_set*_bank*.u_macro/addr1*", "u_set*_bank*.u_macro/wmask0*"]
reason = "the macro's Liberty limits these pins to 0.04 ns, which no cell of the kit can drive; the SDC's 1.5 ns limit binds them"

[[crossing]]
scheme = "synchroniser"
from = ["cardiac_trigger", "respiratory_trigger"]
reason = "asynchronous trigger pins, each through a two-flop synchronizer before its edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.count_gray*", "u_timebase.running_flag"]
reason = "Gray-coded time count and its running flag, each bit through a two-flop synchronizer; a sample is used only on a step of one"

[[crossing]]
scheme = "reset"
from = ["rst_n", "timebase_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer of its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added by the layout flow after synthesis"

# Watchdogs: the revision's bench is a patched copy, so the faulty bench
# is copied and patched again before the runs
[[fault]]
patch = "tests/faults/timebase_stopped.patch"
build = "make lowpower-src"
fails = "bench:run/test=switches"

[[fault]]
patch = "tests/faults/readout_stalled.patch"
build = "make lowpower-src"
fails = "bench:run/test=workload"

# Macro clock gates without the held cycle: the macro keeps its last select
# registered while its clock stands, and a later read of that word collides
[[fault]]
patch = "tests/faults/macro_gate_no_hold.patch"
build = "make lowpower-src"
fails = "bench:run/test=collisions"
