#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/cases.sh
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(tests/cases/xcheck_*.v)
out=build/checks/reset_xcheck_cases
mkdir -p "$out"

found_expected() {
  grep -Eq "^FAIL reset_xcheck .*: (.* )?$expected( |$)" "$log"
}

# a case is a module named after its file; its first line names the output
# that must come out unknown, and a second line '// netlist' makes it a gate
# netlist
for case in "${cases[@]}"; do
  read_case "$case" .v '//' || continue
  log="$out/$name.log"
  kind=--rtl
  if sed -n 2p "$case" | grep -q '^// netlist'; then
    kind=--netlist
  fi
  expect_failure "$name: passed the check, should fail on $expected" \
    python3 scripts/reset_xcheck.py --top "$name" "$kind" "$case" --out "$out/$name"
done
cases_done
