#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
threads=8
passed=0
failed=0
failures=()

# a step passes when its command exits 0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$out/$name.log"
    echo "FAIL $name"
  fi
}

# signoff with --only or --early ends on PARTIAL, or OPEN when every miss is pending
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" -j $threads 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'
}

# function
step lock signoff lock
step top_function signoff_partial "$out/top_function.out" signoff/pcc_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
step partition_function signoff_partial "$out/partition_function.out" signoff/pcc_partition.toml --only lock,design,bench --out "$out/partition_function"

# own checks on the RTL and their bad inputs
step reset_xcheck_top python3 scripts/reset_xcheck.py --top pcc_top
step reset_xcheck_partition python3 scripts/reset_xcheck.py --top pcc_partition
step reset_xcheck_cases bash scripts/reset_xcheck_cases.sh
step slvt_share_cases bash scripts/slvt_share_cases.sh
step scan_shift_sim_cases bash scripts/scan_shift_sim_cases.sh

# partition flow through global placement, floorplan and scan check, early sign-off
step partition_flow make ci-flow
step partition_slvt python3 scripts/slvt_share.py build/pcc_partition/synth/pcc_partition.v

# top synthesis and its constraints against the specification's limits
step top_views make top-views TOP_VIEWS_FROM=placed
step top_synth make top-synth
step top_early signoff_partial "$out/top_early.out" signoff/pcc_top.toml --early build/pcc_top/synth/pcc_top.v --out "$out/top_early"

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
