#!/bin/bash
set -u
mkdir -p "$CASE_DIR"
[ $# -gt 0 ] || { echo "no floorplan cases given"; exit 1; }
source "$(dirname "$0")/cases.sh"

found_expected() {
  grep -qF "FAIL  $expected" "$log"
}

for case in "$@"; do
  read_case "$case" '.*' '#' || continue
  log="$CASE_DIR/$name.log"

  # damaged database, other constraints or other settings
  database=$CASE_DB
  settings=()
  case "$case" in
    *.tcl) damaged_database "$case" || continue ;;
    *.sdc) settings=("SDC_FILE=$case") ;;
    *.env) read -r -a settings < <(grep -v '^#' "$case") ;;
    *) case_missed "$name: unknown kind of case"; continue ;;
  esac

  if env "${settings[@]}" CHECK_DB="$database" CHECK_LEGAL=0 $OPENROAD scripts/check_floorplan.tcl > "$log" 2>&1; then
    case_missed "$name: passed the check, should fail on '$expected'"
  else
    judge_failure ""
  fi
done
cases_done
