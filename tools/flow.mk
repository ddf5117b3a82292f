# Tools of each step, for the Makefile at the root
#
#   synthesis              gatesyn, with tools/synth.tcl
#   floorplan, placement   laypnr, with the scripts in flow/
#   equivalence            eqcheck, with tools/eqcheck_job.yaml
#   scan shift simulation  Poppy, on the final netlist
#   four-state reset check Poppy, on the RTL (scripts/xcheck.sh)
#   phase unit bench       Poppy, on the RTL of the phase unit (tb/phase)

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
REFERENCE_RUN = gatesyn ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out
EQUIV_RUN = eqcheck --config
EQUIV_JOB = tools/eqcheck_job.yaml

# Gate-level simulation with the kit's functional models: flops get a unit
# delay on Q, so that a clock arriving a few gates later never takes the new
# value of the flop ahead of it
GATE_SIM_RUN = poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1

# Settings that only laypnr takes
PNR_HOOK = tools/laypnr_hook.tcl

# The synthesis tool's closing note: cells, area and slack
SYNTH_NOTE_PATTERN = FLOW-040

# Messages that fail a run: a constraint that names nothing, and an
# endpoint without a constraint
SYNTH_FAIL_PATTERN = nothing is named|names nothing|be used here
PNR_FAIL_PATTERN = STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471|unconstrained endpoints

# Four-state simulation of the reset check and the phase unit bench: a file
# list and a top
FOUR_STATE_SIM = poppy sim
