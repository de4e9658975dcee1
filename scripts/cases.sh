# bad-input case counts and verdicts

caught=0
missed=0

case_caught() {
  echo "$1"
  caught=$((caught + 1))
}

case_missed() {
  echo "$1"
  missed=$((missed + 1))
}

# name and expected text of case file $1, whose name drops the suffix
# pattern $2 and whose first line holds "$3 fails: " and the text
read_case() {
  name=$(basename "${1%$2}")
  expected=$(sed -n "1s|^$3 fails: ||p" "$1")
  if [ -z "$expected" ]; then
    case_missed "$name: no 'fails:' line"
    return 1
  fi
}

# copy $3 of file $1, damaged by the sed script $2
damaged_copy() {
  if [ -z "$1" ] || [ ! -f "$1" ] || ! sed -f "$2" "$1" > "$3"; then
    case_missed "$name: the damaged copy was not built"
    return 1
  fi
  if cmp -s "$1" "$3"; then
    case_missed "$name: the damaged copy is unchanged"
    return 1
  fi
}

# copy of CASE_DB damaged by the OpenROAD script $1, as database; other
# arguments go before the tool, such as a time-out
damaged_database() {
  local script=$1
  shift
  database="$CASE_DIR/$name.odb"
  if ! CASE_IN=$CASE_DB CASE_OUT=$database "$@" $OPENROAD "$script" > "$CASE_DIR/$name.build.log" 2>&1; then
    case_missed "$name: the damaged database was not built"
    return 1
  fi
}

# a check that must fail: $1 is the message if it passes, the rest is the
# command, and found_expected looks for the expected text in its log
expect_failure() {
  local passed=$1
  shift
  if "$@" > "$log" 2>&1; then
    case_missed "$passed"
  elif found_expected; then
    case_caught "$name: failed as expected on $expected"
  else
    case_missed "$name: failed without $expected"
    tail -n 3 "$log"
  fi
}

# verdict on a run that failed: found_expected looks for the expected text
# in its log, and $1 ends the message of a miss
judge_failure() {
  if found_expected; then
    case_caught "$name: failed as expected on '$expected'"
  else
    case_missed "$name: failed without '$expected'$1"
    tail -n 5 "$log"
  fi
}

# totals, failing when any case was missed
cases_done() {
  echo "$caught passed, $missed failed"
  [ "$missed" -eq 0 ]
}
