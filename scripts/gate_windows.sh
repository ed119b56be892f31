#!/bin/bash
# Clock windows of gates 3 and 4: the bench with the bound window check, on the RTL or on mutants
# Usage: scripts/gate_windows.sh [--test] [BUILD_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
test_mode=0
if [ "${1:-}" = --test ]; then
  test_mode=1
  shift
fi
out=$(realpath -ms "${1:-build/gate-windows}")
bench_sim=${BENCH_SIM:-tools/bench_sim.sh}
jobs=${BENCH_JOBS:-4}
run_seconds=${BENCH_RUN_SECONDS:-300}
checker=tb/gate_windows.sv

# The design description names the RTL, the bench and its runs: design.json,
# or that of a patched copy (DESIGN_JSON)
design=${DESIGN_JSON:-design.json}
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
mkdir -p "$out"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" > "$out/bench.f"
export BENCH_LIST="$out/bench.f"
if [ ${#rtl[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "gate_windows: design.json lists no RTL or no bench runs" >&2
  exit 1
fi

# RTL copy with one sed applied to one file, which must change it
mutate() {
  local dir=$1 file=$2 expression=$3
  local copy="$dir/rtl/$(basename "$file")"
  sed -i "$expression" "$copy"
  if cmp -s "$file" "$copy"; then
    echo "gate_windows: the mutation of $file matched nothing: $expression" >&2
    exit 1
  fi
  diff "$file" "$copy" | sed 's/^/  /' || true
}

build() {
  local dir=$1
  shift
  echo "gate_windows: building the bench in $dir"
  if ! "$bench_sim" build "$dir" "$@" "$checker" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log" >&2
    echo "gate_windows: the build failed, see $dir/build.log" >&2
    exit 1
  fi
}

# A run passes with the bench's verdict and both gates judged without error
run_one() {
  local dir=$1 index=$2
  local log="$dir/logs/run$index.log"
  local status=0
  timeout "$run_seconds" "$bench_sim" run "$dir" ${runs[$index]} > "$log" 2>&1 || status=$?
  local verdict="" gate
  if grep -qx 'BENCH FAIL' "$log"; then
    verdict="BENCH FAIL"
  elif grep -qx 'BENCH PASS' "$log"; then
    verdict="BENCH PASS"
  fi
  if [ -z "$verdict" ]; then
    echo "FAIL exit $status, no verdict" > "$log.verdict"
    return
  fi
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "FAIL exit $status, $verdict" > "$log.verdict"
    return
  fi
  for gate in 3 4; do
    if ! grep -Eq "^GATE WINDOWS gate $gate \(.*\): [1-9][0-9]* edges judged, [1-9][0-9]* clocked, [0-9]+ used, 0 errors$" \
        "$log"; then
      echo "FAIL no judged edges of gate $gate" > "$log.verdict"
      return
    fi
  done
  echo PASS > "$log.verdict"
}

run_all() {
  local dir=$1
  local index
  for index in "${!runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    run_one "$dir" "$index" &
  done
  wait
}

# PASS or FAIL per run, and the count of passed runs
summarize() {
  local dir=$1
  local index verdict
  passed=0
  failed=0
  for index in "${!runs[@]}"; do
    verdict=$(cat "$dir/logs/run$index.log.verdict" 2>/dev/null || echo "FAIL no verdict")
    if [ "$verdict" = PASS ]; then
      echo "PASS  ${runs[$index]}"
      passed=$((passed + 1))
    else
      echo "FAIL  ${runs[$index]}  (${verdict#FAIL }, see $dir/logs/run$index.log)"
      failed=$((failed + 1))
    fi
  done
}

prepare() {
  local dir=$1
  rm -rf "$dir/rtl" "$dir/logs"
  mkdir -p "$dir/rtl" "$dir/logs"
  cp "${rtl[@]}" "$dir/rtl/"
  copies=()
  local file
  for file in "${rtl[@]}"; do
    copies+=("$dir/rtl/$(basename "$file")")
  done
}

if [ "$test_mode" -eq 0 ]; then
  rm -rf "$out/logs"
  mkdir -p "$out/logs"
  build "$out" "${rtl[@]}"
  run_all "$out"
  summarize "$out"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -eq "${#runs[@]}" ]
  exit
fi

# Mutants that only the window check can catch: gate 3 held open from the
# first pass 2 on (mutant 19 of the sign-off mutation check), and gate 4
# enabled at every edge
names=(reassign_close readout_enable)
files=(rtl/cdm_sequencer.sv rtl/cdm_engine.sv)
expressions=(
  '272s/(tail_count != ReassignClose)/({tail_count[3:1], 1'"'"'b1} != ReassignClose)/'
  's/^\(    \.enable  (\)gate_enable\[3\])/\11'"'"'b1)/'
)
messages=(
  '^ERROR at .*: gate 3 \(reassignment\): clocked at core_clk edge [0-9]+, with no use of its region'
  '^ERROR at .*: gate 4 \(readout and result FIFO memory\): clocked at core_clk edge [0-9]+, with no use of its region'
)

missed=0
for mutant in "${!names[@]}"; do
  dir="$out/${names[$mutant]}"
  echo "gate_windows: mutant ${names[$mutant]} in ${files[$mutant]}"
  prepare "$dir"
  mutate "$dir" "${files[$mutant]}" "${expressions[$mutant]}"
  build "$dir" "${copies[@]}"
  run_all "$dir"
  summarize "$dir"
  caught=0
  for index in "${!runs[@]}"; do
    log="$dir/logs/run$index.log"
    if grep -qx 'BENCH FAIL' "$log" && grep -Eq "${messages[$mutant]}" "$log"; then
      caught=$((caught + 1))
      grep -Em 1 "${messages[$mutant]}" "$log" | sed "s/^/  run $index: /"
    fi
  done
  if [ "$caught" -gt 0 ]; then
    echo "mutant ${names[$mutant]}: caught by the window check in $caught of ${#runs[@]} runs"
  else
    echo "mutant ${names[$mutant]}: not caught by the window check"
    missed=$((missed + 1))
  fi
done
[ "$missed" -eq 0 ]
