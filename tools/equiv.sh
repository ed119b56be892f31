#!/bin/bash
# Proves a netlist of cdm_engine equal to the RTL with eqcheck, in
# functional mode (scan_en and test_mode held at 0, scan outputs left out).
# Usage: tools/equiv.sh NETLIST.v STAGES_DIR WORK_DIR LIBERTY...
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
shift 2
work=$(realpath -m "$1")
shift
libs=()
for lib in "$@"; do
  libs+=("$(realpath "$lib")")
done

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"

gatesyn ref --top cdm_engine $(printf -- '--lib %s ' "${libs[@]}") \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" rtl/*.sv > "$work/ref.log" 2>&1

python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r'module cdm_engine\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',') if port.strip() != 'scan_out']
text = text[:header.start()] + 'module cdm_engine (' + ', '.join(ports) + ');' + text[header.end():]
text, count = re.subn(r'\boutput\s+\[7:0\]\s+scan_out;', 'wire [7:0] scan_out;', text, count=1)
if count != 1:
    sys.exit('scan_out declaration not found in the netlist')
open(sys.argv[2], 'w').write(text)
PY

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: cdm_engine"
  echo "verilog_design2_top: cdm_engine"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [core_clk, ts_clk, host_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['$stages']"
  echo "budget_wall_s: 1200"
  echo "threads: 8"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log || true
if [ "$status" -ne 0 ]; then
  echo "equivalence not proved (exit $status), see $work/run.log"
  exit 1
fi
