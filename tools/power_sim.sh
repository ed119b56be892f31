#!/bin/bash
# Activity of a cdm_engine netlist in the load and idle windows of the
# workload run, from poppy, as SAIF files of the cell pins
# Usage: tools/power_sim.sh NETLIST.v OUT_DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST.v OUT_DIR" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
threads=${POWER_SIM_THREADS:-4}
for file in "$1" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "power_sim: $file not found" >&2
    exit 2
  fi
done

netlist=$(realpath "$1")
out=$(realpath -m "$2")
shown=$2
mkdir -p "$out"
rm -f "$out/windows.txt" "$out"/*.saif
cd "$root"

simulate() {
  poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "$netlist" -f tb/files.f tb/gate/power_harness.sv --top power_harness \
    +test=workload +seed=1 "$@"
}

# Whole run first, for the windows
simulate > "$out/bench.log" 2>&1 || true
if ! tail -n 5 "$out/bench.log" | grep -q '^BENCH PASS'; then
  echo "power_sim: the workload run failed on $1, see $shown/bench.log" >&2
  exit 1
fi
grep '^FIGURE ' "$out/bench.log" > "$out/windows.txt"
figure() {
  awk -v name="$1" '$2 == name { print $3 }' "$out/windows.txt"
}
load_begin=$(figure load_begin_ns)
load_end=$(figure load_end_ns)
idle_begin=$(figure idle_begin_ns)
if [ -z "$load_begin" ] || [ -z "$load_end" ] || [ -z "$idle_begin" ]; then
  echo "power_sim: a window is missing from $shown/bench.log" >&2
  exit 1
fi

# The activity starts at a time in ticks (ps) and ends with the run
ticks() {
  awk -v ns="$1" 'BEGIN { printf "%.0f", ns * 1000 }'
}
simulate +stop_ns="$load_end" --activity "$out/load_nets.saif" \
  --activity-scope power_harness.bench.dut --activity-from "$(ticks "$load_begin")" \
  > "$out/load.log" 2>&1 || true
if ! grep -q '^power_harness: stopped' "$out/load.log" || grep -q '^ERROR' "$out/load.log"; then
  echo "power_sim: the load window run failed, see $shown/load.log" >&2
  exit 1
fi
simulate --activity "$out/idle_nets.saif" \
  --activity-scope power_harness.bench.dut --activity-from "$(ticks "$idle_begin")" \
  > "$out/idle.log" 2>&1 || true
if ! tail -n 5 "$out/idle.log" | grep -q '^BENCH PASS'; then
  echo "power_sim: the idle window run failed, see $shown/idle.log" >&2
  exit 1
fi
if ! diff -q "$out/windows.txt" <(grep '^FIGURE ' "$out/idle.log") > /dev/null; then
  echo "power_sim: the idle window run gave other windows than the first run" >&2
  exit 1
fi

# poppy writes the nets of the design alone, and the power tool takes a
# SAIF file's activity only on cell pins, so each net's is copied to its pins
for window in load idle; do
  python3 scripts/idle_power_saif.py "$netlist" "$out/${window}_nets.saif" "$out/$window.saif" \
    --scope power_harness/bench/dut
done
echo "power_sim: load $load_begin to $load_end ns, idle from $idle_begin ns, activity in $shown"
