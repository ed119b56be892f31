#!/bin/bash
# Testbench build and runs in poppy's Verilator-compatible mode
# Usage: tools/bench_sim.sh build DIR RTL.sv...   (BENCH_LIST: bench file list, tb/files.f by default)
#        tools/bench_sim.sh run DIR [+PLUSARG...]
set -euo pipefail

usage() {
  echo "usage: $0 build DIR RTL.sv... | run DIR [+PLUSARG...]" >&2
  exit 2
}

[ $# -ge 2 ] || usage
verb=$1
dir=$(realpath -ms "$2")
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

case $verb in
  build)
    [ $# -ge 1 ] || usage
    cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$@"; do
      if [ ! -f "$file" ]; then
        echo "bench_sim: $file not found" >&2
        exit 2
      fi
    done
    sources=()
    for file in "$@"; do
      sources+=("$(realpath "$file")")
    done
    mkdir -p "$dir"
    cd "$root"
    poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module cdm_engine_tb -j "${BENCH_SIM_THREADS:-4}" \
      "${sources[@]}" -f "${BENCH_LIST:-tb/files.f}" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      --Mdir "$dir/obj" -o bench
    ;;
  run)
    if [ ! -x "$dir/obj/bench" ]; then
      echo "bench_sim: no bench in $dir, build it first" >&2
      exit 2
    fi
    # The runs read their case files from the repository root.
    cd "$root"
    exec "$dir/obj/bench" "$@"
    ;;
  *)
    usage
    ;;
esac
