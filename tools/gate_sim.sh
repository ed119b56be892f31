#!/bin/bash
# Gate-level simulation of a cdm_engine netlist in poppy, four-state, with
# the kit's functional cell models and the behavioural SRAM models.
# Usage: tools/gate_sim.sh NETLIST.v TESTBENCH.sv TOP [+PLUSARG...]
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 NETLIST.v TESTBENCH.sv TOP [+PLUSARG...]" >&2
  exit 2
fi
netlist=$1
testbench=$2
top=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$netlist" "$testbench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "gate_sim: $file not found" >&2
    exit 2
  fi
done

# Flip-flops get a 1 ns clock-to-output and every other cell none, so that
# the clock trees, whose buffers take no time here, cannot race the data.
start=$SECONDS
status=0
poppy sim -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify --timescale 1ns/1ps \
  --threads "${GATE_SIM_THREADS:-4}" --build-threads "${GATE_SIM_THREADS:-4}" \
  --seed "${GATE_SIM_SEED:-1}" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  -v "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  -v "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$netlist" "$testbench" --top "$top" "$@" || status=$?
echo "gate_sim: $top on $netlist, exit $status, $((SECONDS - start)) s"
exit $status
