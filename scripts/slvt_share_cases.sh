#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/cases.sh
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(tests/cases/slvt_*.v)
out=build/checks/slvt_share_cases
mkdir -p "$out"

found_expected() {
  grep -q "^FAIL slvt_share .*$expected" "$log"
}

for case in "${cases[@]}"; do
  read_case "$case" .v '//' || continue
  log="$out/$name.log"
  expect_failure "$name: passed the check, should fail on $expected" \
    python3 scripts/slvt_share.py "$case" --out "$out"
done
cases_done
