#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/cases.sh
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(tests/cases/port_budget_*.txt)
out=build/checks/port_budget_cases
mkdir -p "$out"

found_expected() {
  grep -qF "$expected" "$log"
}

# a case's first line gives part of the failure it must print, and the rest
# is a port slack table given for all four inputs
for case in "${cases[@]}"; do
  read_case "$case" .txt '#' || continue
  table="$out/$name.table"
  log="$out/$name.log"
  tail -n +2 "$case" > "$table"
  expect_failure "$name: passed, should fail on $expected" \
    python3 scripts/port_budget.py --flat-setup "$table" --flat-hold "$table" \
    --partition-setup "$table" --partition-hold "$table" --out "$out/$name.out"
done
cases_done
