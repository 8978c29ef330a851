#!/bin/bash
# Stream the final DEF to GDS with the cells' and blocks' layouts merged in
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
out_dir=$(realpath "$OUT_DIR")

lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds_files=""
for tag in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
  gds_files="$gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
for name in fakeram7_256x256 fakeram_256x64; do
  lefs="$lefs $platform/lef/$name.lef"
done
for lef in ${BLOCK_LEFS:-}; do
  lefs="$lefs $(realpath "$lef")"
done
for gds in ${BLOCK_GDS:-}; do
  gds_files="$gds_files $(realpath "$gds")"
done

# The technology file names its LEFs relative to the DEF's folder, so it is written there.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$out_dir/klayout.lyt" --lef-files $lefs --reference-dir "$out_dir"

# The kit's SRAM models have no layout, so their cells stay empty in the stream.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$DESIGN" -rd in_def="$out_dir/6_final.def" \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file="$out_dir/6_final.gds" \
  -rd tech_file="$out_dir/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
