#!/bin/bash
set -u
mkdir -p "$CASE_DIR"
[ $# -gt 0 ] || { echo "no spine cut cases given"; exit 1; }
source "$(dirname "$0")/cases.sh"
for case in "$@"; do
  read_case "$case" '.*' '#' || continue
  log="$CASE_DIR/$name.log"
  report="$CASE_DIR/$name.txt"

  # damaged database or other settings
  database=$CASE_DB
  settings=()
  case "$case" in
    *.tcl) damaged_database "$case" timeout "${CASE_TIMEOUT:-600}" || continue ;;
    *.env) read -r -a settings < <(grep -v '^#' "$case" | tr '\n' ' ') ;;
    *) case_missed "$name: unknown kind of case"; continue ;;
  esac

  # a time-out or a crash without a verdict is a miss
  rm -f "$report"
  timeout "${CASE_TIMEOUT:-600}" env "${settings[@]}" ROUTED_DB="$database" SPINE_REPORT="$report" \
    $OPENROAD flow/pcc_top/spine_cuts.tcl > "$log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$report" 2>/dev/null)
  if [ "$status" -eq 124 ]; then
    case_missed "$name: timed out"
  elif [ "$status" -eq 0 ]; then
    case_missed "$name: passed the check, should fail on '$expected'"
  elif [ "${verdict#FAIL spine_cuts }" = "$verdict" ]; then
    case_missed "$name: ended without a verdict (exit $status)"
    tail -n 5 "$log"
  elif [[ "$verdict" == *"$expected"* ]]; then
    case_caught "$name: failed as expected on '$expected'"
  else
    case_missed "$name: failed without '$expected'"
    echo "  $verdict"
  fi
done
cases_done
