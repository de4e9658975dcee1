#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/cases.sh
out=${CASE_DIR:-build/checks/handoff_readback_cases}
if [ $# -eq 0 ]; then
  set -- tests/cases/handoff_*.sed tests/cases/handoff_*.env
fi
rm -rf "$out"
mkdir -p "$out"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
openroad=(openroad -exit -no_init -no_splash -threads 1)

corner_libs() {
  local lib=$platform/lib/NLDM
  echo "$lib/asap7sc7p5t_AO_RVT_$1_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_RVT_$1_nldm_220122.lib.gz" \
    "$lib/asap7sc7p5t_OA_RVT_$1_nldm_211120.lib.gz $lib/asap7sc7p5t_SIMPLE_RVT_$1_nldm_211120.lib.gz" \
    "$lib/asap7sc7p5t_SEQ_RVT_$1_nldm_220123.lib"
}

# tiny level build step, which every case needs
build() {
  local log=$1
  shift
  if ! timeout 300 "$@" > "$log" 2>&1; then
    echo "the tiny level was not built, see $log"
    tail -n 5 "$log"
    echo "$caught passed, $((missed + 1)) failed"
    exit 1
  fi
}

# tiny level and its hand-off views, as in the flow
tiny=$out/tiny
mkdir -p "$tiny"
build "$out/tiny.log" env PLATFORM_DIR="$platform" TINY_DIR="$tiny" LIBS="$(corner_libs SS)" \
  NETLIST=tests/cases/handoff_tiny.v "${openroad[@]}" tests/cases/handoff_tiny_place.tcl
build "$out/tiny_final.log" env PLATFORM_DIR="$platform" TINY_DIR="$tiny" LIBS="$(corner_libs SS)" \
  "${openroad[@]}" tests/cases/handoff_tiny_final.tcl
for corner in SS TT FF; do
  build "$out/views_$corner.log" env DESIGN=handoff_tiny THREADS=1 PLATFORM_DIR="$platform" VIEWS_DIR="$tiny" \
    FINAL_DB="$tiny/handoff_tiny.odb" VIEWS_SDC=tests/cases/handoff_tiny_func.sdc CORNER=$corner \
    LIBS="$(corner_libs $corner)" MACRO_LIBS= "${openroad[@]}" flow/views.tcl
done
for mode in func shift; do
  build "$out/sdc_$mode.log" env DESIGN=handoff_tiny THREADS=1 TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" \
    CELL_LEFS="$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" MACRO_LEFS= CORNERS="SS TT FF" \
    LIBS_SS="$(corner_libs SS)" LIBS_TT="$(corner_libs TT)" LIBS_FF="$(corner_libs FF)" \
    NETLIST="$tiny/handoff_tiny.v" SPEF="$tiny/handoff_tiny.spef" CLOCK_TREE_BUILT=1 \
    SOURCE_SDC=tests/cases/handoff_tiny_$mode.sdc HANDOFF_SDC="$tiny/handoff_tiny_$mode.sdc" \
    REFERENCE="$tiny/handoff_tiny_$mode.reference" "${openroad[@]}" flow/handoff_sdc.tcl
done

# read-back of one mode, settings after the defaults
readback() {
  local mode=$1 log=$2
  shift 2
  timeout "${CASE_TIMEOUT:-300}" env LEVEL=handoff_tiny MODE=$mode THREADS=1 \
    TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" CELL_LEFS="$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    MACRO_LEFS= LIBS="$(corner_libs SS)" NETLIST="$tiny/handoff_tiny.v" SPEF="$tiny/handoff_tiny.spef" \
    SDC="$tiny/handoff_tiny_$mode.sdc" REFERENCE="$tiny/handoff_tiny_$mode.reference" \
    LEVEL_LEF="$tiny/handoff_tiny.lef" LEVEL_LIBS="$tiny/handoff_tiny_SS.lib $tiny/handoff_tiny_TT.lib $tiny/handoff_tiny_FF.lib" \
    SUPPLY_LAYER=M6 "$@" "${openroad[@]}" scripts/handoff_readback.tcl > "$log" 2>&1
}

# the views as built pass in both modes
for mode in func shift; do
  name=handoff_tiny_$mode
  readback $mode "$out/$name.log"
  status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$out/$name.log")" = "PASS handoff_readback handoff_tiny $mode" ]; then
    case_caught "$name: passed as expected"
  else
    case_missed "$name: should pass (exit $status)"
    grep '^FAIL' "$out/$name.log" || tail -n 5 "$out/$name.log"
  fi
done

# bad inputs
found_expected() {
  grep '^FAIL' "$log" | grep -qF -- "$expected"
}

for case in "$@"; do
  read_case "$case" '.*' '#' || continue
  mode=$(sed -n 's/^# mode: //p' "$case")
  mode=${mode:-func}
  log="$out/$name.log"

  # a damaged copy of one view, or other settings
  settings=()
  case "$case" in
    *.sed)
      target=$(sed -n 's/^# damages: //p' "$case")
      original=$tiny/$target
      copy=$out/$name.${target##*.}
      damaged_copy "$original" "$case" "$copy" || continue
      case "$target" in
        handoff_tiny.lef) settings=("LEVEL_LEF=$copy") ;;
        handoff_tiny_SS.lib) settings=("LEVEL_LIBS=$copy $tiny/handoff_tiny_TT.lib $tiny/handoff_tiny_FF.lib") ;;
        handoff_tiny.v) settings=("NETLIST=$copy") ;;
        handoff_tiny.spef) settings=("SPEF=$copy") ;;
        handoff_tiny_$mode.sdc) settings=("SDC=$copy") ;;
        handoff_tiny_$mode.reference) settings=("REFERENCE=$copy") ;;
        *) case_missed "$name: no setting names $target"; continue ;;
      esac ;;
    *.env)
      read -r -a settings < <(grep -v '^#' "$case" | sed "s#\$TINY#$tiny#g" | tr '\n' ' ') ;;
    *) case_missed "$name: unknown kind of case"; continue ;;
  esac

  readback "$mode" "$log" "${settings[@]}"
  status=$?
  if [ "$status" -eq 124 ]; then
    case_missed "$name: timed out"
  elif [ "$status" -eq 0 ]; then
    case_missed "$name: passed the check, should fail on '$expected'"
  else
    judge_failure " (exit $status)"
  fi
done
cases_done
