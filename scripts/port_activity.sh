#!/bin/bash
# Selected cycles of each macro port and register group loads on one bench run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
test=${TEST:-workload}
seed=${SEED:-1}
threads=${THREADS:-4}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=${BUILD_DIR:-build/tb/port_activity}

# Another revision's JSON in DESIGN names its own RTL, model and bench
design=${DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "port_activity: no design file $design"
  exit 1
fi
build=$build/$(basename "$design" .json)
mkdir -p "$build"

rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
if [ -z "$rtl" ] || [ -z "$bench" ]; then
  echo "port_activity: no design or bench files in $design"
  exit 1
fi

# The monitors are bound into the design, so the bench compiles unchanged
rm -rf "$build/obj"
if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    --top-module shg_tb -Mdir "$build/obj" \
    model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v $rtl $bench scripts/port_activity.sv \
    > "$build/build.log" 2>&1; then
  echo "port_activity: build failed, see $build/build.log"
  exit 1
fi

log=$build/$test.log
"$build/obj/Vshg_tb" +test=$test +seed=$seed +period_ns=$period > "$log" 2>&1 || true
last=$(grep '^BENCH' "$log" | tail -1 || true)
if [ "$last" != "BENCH PASS" ]; then
  echo "port_activity: $test run failed (${last:-no result}), see $log"
  exit 1
fi

# Tables from the monitors' lines, with the bound instance's name dropped
grep '^ACTIVITY' "$log" | sed 's/ shg_tb\.dut\./ /; s/\.u_port_activity / /' > "$build/$test.activity"
python3 - "$build/$test.activity" "$test" > "$build/$test.txt" <<'EOF'
import collections
import sys

path, test = sys.argv[1], sys.argv[2]
cycles = None
ports = []
queues = collections.defaultdict(dict)
pushes = {}
stages = collections.defaultdict(dict)
for line in open(path):
    words = line.split()
    if words[1] == "cycles":
        cycles, running = int(words[2]), int(words[4])
    elif words[1] == "macro":
        ports.append((words[2].split(".")[0], int(words[4]), *map(int, words[6::2])))
    elif words[1] == "queue" and words[3] == "entry":
        queues[words[2]][int(words[4])] = int(words[6])
    elif words[1] == "queue":
        pushes[words[2]] = int(words[4])
    elif words[1] == "stage":
        stages[words[2]][words[3]] = int(words[5])

failed = []
if cycles is None:
    failed.append("no cycle count")
if len(ports) != 16:
    failed.append(f"{len(ports)} macro ports reported, not 16")
if not queues or not stages:
    failed.append("no queue or stage counts")
for queue, entries in queues.items():
    if sum(entries.values()) != pushes.get(queue):
        failed.append(f"{queue}: entry loads {sum(entries.values())} against {pushes.get(queue)} pushes")
if failed:
    print("port_activity: " + "; ".join(failed), file=sys.stderr)
    sys.exit(1)

print(f"{test}: {cycles} cycles, {running} out of reset\n")
print(f"{'macro':<14}{'port':>5}{'edges':>8}{'selected':>10}{'gated':>8}{'accesses':>10}{'selected %':>12}")
for name, port, edges, selected, gated, accesses in sorted(ports):
    print(f"{name:<14}{port:>5}{edges:>8}{selected:>10}{gated:>8}{accesses:>10}{100 * selected / cycles:>12.1f}")
edges = sum(port[2] for port in ports)
selected = sum(port[3] for port in ports)
gated = sum(port[4] for port in ports)
accesses = sum(port[5] for port in ports)
print(f"{'all pins':<19}{edges:>8}{selected:>10}{gated:>8}{accesses:>10}{100 * selected / edges:>12.1f}")
print(f"pin cycles selected: {selected / cycles:.2f} of {len(ports)}, "
      f"with the held cycle {gated / cycles:.2f} of {len(ports)}\n")

print(f"{'queue':<34}{'entries':>8}{'loads':>8}{'min':>7}{'max':>7}{'per entry %':>13}")
for queue, entries in sorted(queues.items()):
    loads = sum(entries.values())
    print(f"{queue:<34}{len(entries):>8}{loads:>8}{min(entries.values()):>7}{max(entries.values()):>7}"
          f"{100 * loads / len(entries) / cycles:>13.1f}")
print()
print(f"{'unit':<16}{'group':>14}{'loads':>8}{'%':>7}")
for unit, groups in sorted(stages.items()):
    for group, loads in groups.items():
        print(f"{unit:<16}{group:>14}{loads:>8}{100 * loads / cycles:>7.1f}")
EOF
cat "$build/$test.txt"
