#!/bin/bash
set -u
mkdir -p "$CASE_DIR"
[ $# -gt 0 ] || { echo "no flat timing cases given"; exit 1; }
caught=0
missed=0
for case in "$@"; do
  name=$(basename "${case%.*}")
  expected=$(sed -n '1s/^# fails: //p' "$case")
  log="$CASE_DIR/$name.log"
  report="$CASE_DIR/$name.txt"
  if [ -z "$expected" ]; then
    echo "$name: no 'fails:' line"
    missed=$((missed + 1))
    continue
  fi

  # other constraints, other settings, or a damaged copy of one input
  settings=("REPORT=$report" "PORT_REPORT=$CASE_DIR/${name}_ports.txt")
  case "$case" in
    *.sdc) settings+=("MODE_SDC=$case") ;;
    *.sed)
      target=$(sed -n '2s/^# damages: //p' "$case")
      original=${target:+${!target:-}}
      copy="$CASE_DIR/$name.${original##*.}"
      if [ -z "$original" ] || [ ! -f "$original" ] || ! sed -f "$case" "$original" > "$copy"; then
        echo "$name: the damaged copy was not built"
        missed=$((missed + 1))
        continue
      fi
      if cmp -s "$original" "$copy"; then
        echo "$name: the damaged copy is unchanged"
        missed=$((missed + 1))
        continue
      fi
      settings+=("$target=$copy") ;;
    *.env)
      read -r -a extra < <(grep -v '^#' "$case" | tr '\n' ' ')
      settings+=("${extra[@]}") ;;
    *) echo "$name: unknown kind of case"; missed=$((missed + 1)); continue ;;
  esac

  # a time-out or a crash without the expected text counts as missed
  rm -f "$report"
  timeout "${CASE_TIMEOUT:-1200}" env "${settings[@]}" $STA scripts/flat_timing.tcl > "$log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$report" 2>/dev/null)
  if [ "$status" -eq 124 ]; then
    echo "$name: timed out"
    missed=$((missed + 1))
  elif [ "$status" -eq 0 ] && [ "$verdict" = "flat check: PASS" ]; then
    echo "$name: passed the check, should fail on '$expected'"
    missed=$((missed + 1))
  elif [ "$status" -eq 0 ] && [ "${verdict#flat check: FAIL}" = "$verdict" ]; then
    echo "$name: ended without a verdict"
    missed=$((missed + 1))
  elif cat "$log" "$report" 2>/dev/null | grep -F -- "$expected" | grep -qv ': PASS$'; then
    echo "$name: failed as expected on '$expected'"
    caught=$((caught + 1))
  else
    echo "$name: failed without '$expected' (exit $status)"
    tail -n 5 "$log"
    missed=$((missed + 1))
  fi
done
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
