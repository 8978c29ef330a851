#!/bin/bash
# Cells of one module synthesized alone by flow/synth.tcl: scripts/size_module.sh MODULE OUT_DIR [FILES...]
set -euo pipefail
module=$1
out_dir=$2
shift 2
files=${*:-$(python3 -c "import json; print(' '.join(json.load(open('designs/idf_core.json'))['files']))")}
mkdir -p "$out_dir"
env DESIGN=$module OUT_DIR=$out_dir RTL_FILES="$files" BLACKBOXES= CLOCK_PERIOD=926 \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} timeout 3600 yosys -c flow/synth.tcl > "$out_dir/synth.log" 2>&1
grep -E "^(cells|flops)" "$out_dir/reports/synth_summary.txt" | tr '\n' ' '
echo "$module"
