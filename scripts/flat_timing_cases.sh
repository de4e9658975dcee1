#!/bin/bash
set -u
mkdir -p "$CASE_DIR"
[ $# -gt 0 ] || { echo "no flat timing cases given"; exit 1; }
source "$(dirname "$0")/cases.sh"

found_expected() {
  cat "$log" "$report" 2>/dev/null | grep -F -- "$expected" | grep -qv ': PASS$'
}

for case in "$@"; do
  read_case "$case" '.*' '#' || continue
  log="$CASE_DIR/$name.log"
  report="$CASE_DIR/$name.txt"

  # other constraints, other settings, or a damaged copy of one input
  settings=("REPORT=$report" "PORT_REPORT=$CASE_DIR/${name}_ports.txt")
  case "$case" in
    *.sdc) settings+=("MODE_SDC=$case") ;;
    *.sed)
      target=$(sed -n '2s/^# damages: //p' "$case")
      original=${target:+${!target:-}}
      copy="$CASE_DIR/$name.${original##*.}"
      damaged_copy "$original" "$case" "$copy" || continue
      settings+=("$target=$copy") ;;
    *.env)
      read -r -a extra < <(grep -v '^#' "$case" | tr '\n' ' ')
      settings+=("${extra[@]}") ;;
    *) case_missed "$name: unknown kind of case"; continue ;;
  esac

  # a time-out or a crash without the expected text is a miss
  rm -f "$report"
  timeout "${CASE_TIMEOUT:-1200}" env "${settings[@]}" $STA scripts/flat_timing.tcl > "$log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$report" 2>/dev/null)
  if [ "$status" -eq 124 ]; then
    case_missed "$name: timed out"
  elif [ "$status" -eq 0 ] && [ "$verdict" = "flat check: PASS" ]; then
    case_missed "$name: passed the check, should fail on '$expected'"
  elif [ "$status" -eq 0 ] && [ "${verdict#flat check: FAIL}" = "$verdict" ]; then
    case_missed "$name: ended without a verdict"
  else
    judge_failure " (exit $status)"
  fi
done
cases_done
