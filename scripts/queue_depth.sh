#!/bin/bash
# Sustained rate of the workload run at each supported queue depth
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
depths=${DEPTHS:-"6 8 16"}
min_rate=${MIN_RATE:-3.00}
threads=${THREADS:-4}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=build/tb/queue_depth

# Another revision's JSON in DESIGN names its own RTL, model and bench, and
# gets a build folder of its own
design=${DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "queue_depth: no design file $design"
  exit 1
fi
if [ "$design" != design.json ]; then build=$build/$(basename "$design" .json); fi
mkdir -p "$build"

# Design files, with the top replaced by a copy per depth
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
top=$(printf '%s\n' $rtl | grep -E '(^|/)shg\.sv$' || true)
if [ -z "$top" ] || [ -z "$bench" ]; then
  echo "queue_depth: no shg.sv or no bench files in $design"
  exit 1
fi
if ! grep -Eq "parameter int QUEUE_DEPTH = [0-9]+" "$top"; then
  echo "queue_depth: no QUEUE_DEPTH default found in $top"
  exit 1
fi

status=0
for depth in $depths; do
  dir=$build/depth_$depth
  rm -rf "$dir"
  mkdir -p "$dir"

  # Only the parameter's default changes, because the bench overrides no parameter
  sed -E "s/(parameter int QUEUE_DEPTH = )[0-9]+/\1$depth/" "$top" > "$dir/shg.sv"
  changed=$(diff "$top" "$dir/shg.sv" | grep -c '^>' || true)
  if ! grep -q "parameter int QUEUE_DEPTH = $depth\b" "$dir/shg.sv" || [ "$changed" -gt 1 ]; then
    echo "queue_depth: depth $depth not set in the copy of $top"
    exit 1
  fi
  files=""
  for file in $rtl; do
    if [ "$file" = "$top" ]; then files="$files $dir/shg.sv"; else files="$files $file"; fi
  done

  if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
      -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      --top-module shg_tb -Mdir "$dir/obj" \
      model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v $files $bench \
      > "$dir/build.log" 2>&1; then
    echo "queue_depth: build failed at depth $depth, see $dir/build.log"
    exit 1
  fi
  "$dir/obj/Vshg_tb" +test=workload +seed=1 +period_ns=$period > "$dir/workload.log" 2>&1 || true

  rate=$(awk '$1 == "FIGURE" && $2 == "increments_per_cycle" {print $3}' "$dir/workload.log")
  last=$(grep -E '^(BENCH|- )' "$dir/workload.log" | grep '^BENCH' | tail -1)
  if [ -z "$rate" ] || [ "$last" != "BENCH PASS" ]; then
    echo "depth $depth: workload run failed (${last:-no result}), see $dir/workload.log"
    status=1
    continue
  fi
  if awk -v rate="$rate" -v min="$min_rate" 'BEGIN {exit !(rate + 0 >= min + 0)}'; then
    echo "depth $depth: $rate increments per cycle"
  else
    echo "depth $depth: $rate increments per cycle, below $min_rate"
    status=1
  fi
done
exit $status
