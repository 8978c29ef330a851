#!/bin/bash
# Hand-off views from the final databases of one partition build and one top build
set -uo pipefail

failures=0
fail() {
  echo "handoff: FAIL $*"
  failures=$((failures + 1))
}

mkdir -p "$VIEWS"/{gds,lef,lib,netlist,spef,sdc} "$WORK"/logs "$WORK"/sdc_read
sources=$WORK/sources.txt
: > "$sources"

# A view taken as it is, or one written here, and where it came from
record() {
  printf '%s\t%s\t%s\n' "$1" "$2" "$3" >> "$sources"
}
take() {
  if [ -s "$1" ]; then
    cp "$1" "$VIEWS/$2" && record "$2" "$3" "$4"
  else
    fail "$1 is missing or empty"
  fi
}

declare -A build=([idf_core]=$CORE [idf_top]=$TOP)
declare -A build_variable=([idf_core]=core_build [idf_top]=top_build)
declare -A extraction=([idf_core]=$CORE_RC [idf_top]=$TOP_RC)
declare -A made_by=([idf_core]=$CORE_COMMIT [idf_top]=$TOP_COMMIT)
corners="SS TT FF"
modes="func shift"

# Sign-off's extraction
# A folder that does not exist yet is extracted into. One that exists without SPEF may hold
# another sign-off run, which signoff would empty, so it is left alone.
for design in idf_core idf_top; do
  folder=${extraction[$design]}
  if [ -e "$folder" ]; then
    continue
  fi
  echo "handoff: sign-off's extraction of ${build[$design]}/6_final.odb into $folder"
  signoff run signoff/$design.toml --only parasitics -j "$NUM_THREADS" -D "${build_variable[$design]}=${build[$design]}" \
    --out "$folder" > "$WORK/logs/${design}_parasitics.log" 2>&1 ||
    fail "sign-off's extraction of $design, log in $WORK/logs/${design}_parasitics.log"
done

# Layouts
# make streams 6_final.gds from 6_final.odb, so a stream older than its database is stale.
for design in idf_core idf_top; do
  [ "${build[$design]}/6_final.gds" -nt "${build[$design]}/6_final.odb" ] ||
    fail "${build[$design]}/6_final.gds is missing or older than its database"
done
take "$CORE/6_final.gds" gds/idf_core.gds "$CORE" "$CORE_COMMIT"
if "$PYTHON_EXE" scripts/handoff_gds.py --top "$TOP/6_final.gds" --block "$CORE/6_final.gds" \
    --out "$VIEWS/gds/idf_top.gds" > "$WORK/logs/gds.log" 2>&1; then
  record gds/idf_top.gds "$TOP $CORE" "$COMMIT"
else
  fail "assembly of the top's GDS, log in $WORK/logs/gds.log"
fi

# Partition abstract and timing models
# views.hash holds the hash of what make wrote them from, which must be this final database and
# its extraction.
if [ "$CORE_VIEW_SOURCE" != 6_final ]; then
  fail "the partition's views come from $CORE_VIEW_SOURCE, and the hand-off takes them from 6_final"
fi
stamp=$({ sha256sum $VIEW_STAMP_FILES | sed 's/ .*//'; echo "$VIEW_STAMP_SETTINGS"; } | sha256sum)
[ "$stamp" = "$(cat "$CORE/views.hash" 2>/dev/null)" ] ||
  fail "$CORE/views.hash does not match $CORE/6_final.odb and its extraction; run make core-views"
take "$CORE_LEF" lef/idf_core.lef "$CORE" "$CORE_COMMIT"
take "$CORE_LIB" lib/idf_core_ss.lib "$CORE" "$CORE_COMMIT"
take "$CORE_TYPICAL_LIB" lib/idf_core_tt.lib "$CORE" "$CORE_COMMIT"
take "$CORE_FAST_LIB" lib/idf_core_ff.lib "$CORE" "$CORE_COMMIT"

# Netlists
for design in idf_core idf_top; do
  if env DESIGN=$design ODB="${build[$design]}/6_final.odb" OUT_DIR="$VIEWS/netlist" \
      openroad -threads "$NUM_THREADS" -no_init -exit scripts/handoff_netlist.tcl \
      > "$WORK/logs/netlist_$design.log" 2>&1; then
    record netlist/$design.v "${build[$design]}" "$COMMIT"
    record netlist/${design}_physical.v "${build[$design]}" "$COMMIT"
  else
    fail "netlists of $design, log in $WORK/logs/netlist_$design.log"
  fi
done

# Parasitics
# Sign-off exports the database to layout/final.def before it extracts, and that DEF must be the
# level's own.
for design in idf_core idf_top; do
  folder=${extraction[$design]}
  cmp -s "$folder/layout/final.def" "${build[$design]}/6_final.def" ||
    fail "$folder is not sign-off's extraction of ${build[$design]}/6_final.odb (layout/final.def differs or is missing)"
  for corner in $corners; do
    take "$folder/parasitics/$corner.spef" spef/${design}_$corner.spef "$folder" "${made_by[$design]}"
  done
done

# Constraints of the commit that made each level
# A build of this checkout takes constraints/ as it stands. A kept build of another commit takes
# that commit's, which are the ones that its stages and its sign-off read.
declare -A constraints
for design in idf_core idf_top; do
  if [ "${made_by[$design]}" = "$COMMIT" ]; then
    constraints[$design]=constraints
  else
    constraints[$design]=$WORK/constraints_${made_by[$design]}/constraints
    mkdir -p "$WORK/constraints_${made_by[$design]}"
    git archive "${made_by[$design]}" constraints | tar -x -C "$WORK/constraints_${made_by[$design]}" ||
      fail "no constraints of commit ${made_by[$design]}"
  fi
done

# Standalone SDC
# Each one is read back by OpenSTA on the level's netlist and must give exactly the constraints
# that sign-off read in the same mode and corner.
read_back() {
  env NETLIST="$VIEWS/netlist/$1.v" DESIGN=$1 BLOCK_LIBS="$([ $1 = idf_top ] && echo "$VIEWS/lib/idf_core_ss.lib")" \
    SDC="$2" OUT="$3.written" "${@:4}" sta -no_init -exit scripts/handoff_sdc_read.tcl > "$3.log" 2>&1 &&
    grep -v '^#' "$3.written" > "$3"
}
for design in idf_core idf_top; do
  folder=${extraction[$design]}
  for mode in $modes; do
    for corner in $corners; do
      name=${design}_${mode}_$corner
      effective=$folder/timing/$mode/$corner/effective.sdc
      if ! tclsh scripts/standalone_sdc.tcl "${constraints[$design]}/${design}_$mode.sdc" $corner "$effective" \
          "$VIEWS/sdc/$name.sdc" "${made_by[$design]}" > "$WORK/logs/sdc_$name.log" 2>&1; then
        fail "standalone SDC $name, log in $WORK/logs/sdc_$name.log"
        continue
      fi
      record sdc/$name.sdc "$folder" "${made_by[$design]}"
      read_back $design "$VIEWS/sdc/$name.sdc" "$WORK/sdc_read/$name.handoff.sdc" &&
        read_back $design "$effective" "$WORK/sdc_read/$name.signoff.sdc" SDC_TIME_UNIT=ns ||
        { fail "OpenSTA could not read $name, logs in $WORK/sdc_read"; continue; }
      if ! cmp -s "$WORK/sdc_read/$name.handoff.sdc" "$WORK/sdc_read/$name.signoff.sdc"; then
        lines=$(diff "$WORK/sdc_read/$name.handoff.sdc" "$WORK/sdc_read/$name.signoff.sdc" | grep -c '^[<>]')
        fail "sdc/$name.sdc reads otherwise than what sign-off read in $folder ($lines lines differ, in $WORK/sdc_read)"
        read_hash=$(grep -o "\"constraints/${design}_$mode.sdc\": \"[0-9a-f]*\"" "$folder/report.json" | grep -o '[0-9a-f]\{64\}')
        [ "$read_hash" = "$(sha256sum < "${constraints[$design]}/${design}_$mode.sdc" | cut -c1-64)" ] ||
          echo "handoff: sign-off read another constraints/${design}_$mode.sdc than commit ${made_by[$design]} has"
      fi
    done
  done
done

# Budget versions, which count from the partition's reference register in the functional mode
for version in v1 v2; do
  for corner in $corners; do
    name=idf_core_budget_${version}_$corner
    if tclsh scripts/standalone_sdc.tcl "${constraints[idf_core]}/idf_core_budget_$version.sdc" $corner \
        "$CORE_RC/timing/func/$corner/effective.sdc" "$VIEWS/sdc/$name.sdc" "$CORE_COMMIT" \
        > "$WORK/logs/sdc_$name.log" 2>&1; then
      record sdc/$name.sdc "$CORE_RC" "$CORE_COMMIT"
    else
      fail "standalone SDC $name, log in $WORK/logs/sdc_$name.log"
    fi
  done
done

# Manifest
python3 scripts/handoff_manifest.py "$VIEWS" --sources "$sources" --commit "$COMMIT" || fail "manifest"

if [ $failures -gt 0 ]; then
  echo "handoff: $failures $([ $failures -eq 1 ] && echo problem || echo problems) while collecting"
  exit 1
fi
