#!/bin/bash
# Four-state run: no control output of shg is unknown after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The four-state simulator's command comes from tools/, and takes a file list and a top
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "xcheck: FOUR_STATE_SIM is not set"
  exit 1
fi
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=build/tb/xcheck
mkdir -p "$build"

# Design files from design.json, or from another revision's JSON in DESIGN
# with its own RTL, model and bench, or a netlist list given in XCHECK_DESIGN
design_file=${DESIGN:-design.json}
if [ ! -f "$design_file" ]; then
  echo "xcheck: no design file $design_file"
  exit 1
fi
if [ "$design_file" != design.json ]; then build=$build/$(basename "$design_file" .json); mkdir -p "$build"; fi
if [ -n "${XCHECK_DESIGN:-}" ]; then
  design=$(cat "$XCHECK_DESIGN")
else
  design=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design_file")
fi
bench=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design_file")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design_file")
if [ -z "$design" ] || [ -z "$bench" ]; then
  echo "xcheck: no design or bench files in $design_file"
  exit 1
fi
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  echo "model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$design"
  echo "$bench"
  if [ -n "${XCHECK_GATES:-}" ]; then echo "scripts/xcheck_gates.sv"; fi
} > "$build/files.f"

# The core reset run resets the core three more times in mid-traffic
log=$build/corereset.log
$FOUR_STATE_SIM -f "$build/files.f" --top shg_tb +test=corereset +seed=1 +period_ns=$period > "$log" 2>&1 || true
grep -E '^(XCHECK|XGATES)' "$log" || true
if ! grep -q '^XCHECK control outputs known in every cycle after reset' "$log"; then
  echo "xcheck: FAIL, see $log"
  exit 1
fi
# With XCHECK_GATES set, every clock gate enable and macro select must also
# be known in every cycle after the first reset
if [ -n "${XCHECK_GATES:-}" ] && ! grep -q '^XGATES [0-9]* gate enables and [0-9]* macro selects known' "$log"; then
  grep '^XGATES' "$log" || true
  echo "xcheck: FAIL, a gate enable or macro select is unknown or unmonitored, see $log"
  exit 1
fi
if [ "$(grep '^BENCH' "$log" | tail -1)" != "BENCH PASS" ]; then
  echo "xcheck: FAIL, the bench failed in four states, see $log"
  exit 1
fi
echo "xcheck: PASS"
