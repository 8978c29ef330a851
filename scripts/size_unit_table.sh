#!/bin/bash
# Cells and flops of each unit synthesized alone, for one RTL tree:
# scripts/size_unit_table.sh RTL_DIR OUT_DIR MODULE...
set -euo pipefail
rtl_dir=$1
out_dir=$2
shift 2
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$rtl_dir/|g")
for module in "$@"; do
  scripts/size_module.sh "$module" "$out_dir/$module" $files
done
