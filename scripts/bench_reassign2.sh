#!/bin/bash
# Testbench runs against a copy of the RTL with REASSIGN_CYCLES = 2
# Usage: scripts/bench_reassign2.sh [BUILD_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$(realpath -ms "${1:-build/reassign2}")
bench_sim=${BENCH_SIM:-tools/bench_sim.sh}
jobs=${BENCH_JOBS:-4}
run_seconds=${BENCH_RUN_SECONDS:-300}

# RTL copy with the new default of the top's parameter
rm -rf "$out/rtl" "$out/logs"
mkdir -p "$out/rtl" "$out/logs"
# The design description names the RTL, the bench and its runs: design.json,
# or that of a patched copy (DESIGN_JSON)
design=${DESIGN_JSON:-design.json}
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" > "$out/bench.f"
export BENCH_LIST="$out/bench.f"
cp "${rtl[@]}" "$out/rtl/"
top="$out/rtl/cdm_engine.sv"
sed -i 's/^\(  parameter int REASSIGN_CYCLES = \)1$/\12/' "$top"
if ! grep -q '^  parameter int REASSIGN_CYCLES = 2$' "$top"; then
  echo "bench_reassign2: the default REASSIGN_CYCLES = 1 was not found in cdm_engine.sv" >&2
  exit 1
fi

copies=()
for file in "${rtl[@]}"; do
  copies+=("$out/rtl/$(basename "$file")")
done
echo "bench_reassign2: building the bench in $out"
if ! "$bench_sim" build "$out" "${copies[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log" >&2
  echo "bench_reassign2: the build failed, see $out/build.log" >&2
  exit 1
fi

# Every run of design.json, with the expectations for REASSIGN_CYCLES = 2
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench_reassign2: design.json lists no bench runs" >&2
  exit 1
fi

run_one() {
  local index=$1
  local log="$out/logs/run$index.log"
  local status=0
  timeout "$run_seconds" "$bench_sim" run "$out" ${runs[$index]} +reassign_cycles=2 > "$log" 2>&1 || status=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo PASS > "$log.verdict"
  else
    echo "FAIL exit $status, last line: $last" > "$log.verdict"
  fi
}

for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$index" &
done
wait

passed=0
failed=0
for index in "${!runs[@]}"; do
  verdict=$(cat "$out/logs/run$index.log.verdict" 2>/dev/null || echo "FAIL no verdict")
  if [ "$verdict" = PASS ]; then
    echo "PASS  ${runs[$index]}"
    passed=$((passed + 1))
  else
    echo "FAIL  ${runs[$index]}  (${verdict#FAIL }, see $out/logs/run$index.log)"
    failed=$((failed + 1))
  fi
done
grep -h '^FIGURE zone_cycles' "$out"/logs/run*.log || true
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#runs[@]}" ]
