#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# a step's verdict goes to a file, since the groups run in subshells
step() {
  local name=$1
  shift
  echo "start $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/$name.status"
  else
    echo fail > "$out/$name.status"
  fi
  echo "end $name: $(cat "$out/$name.status")"
}

# runs with --only or --early end on PARTIAL, or OPEN when every miss is pending
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'
}

# function group
function_group() {
  step lock signoff lock
  step top_function signoff_partial "$out/top_function.out" signoff/pcc_top.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out "$out/top_function"
  step partition_function signoff_partial "$out/partition_function.out" signoff/pcc_partition.toml \
    --only lock,design,bench -j 4 --out "$out/partition_function"
  step reset_xcheck_top python3 scripts/reset_xcheck.py --top pcc_top
  step reset_xcheck_partition python3 scripts/reset_xcheck.py --top pcc_partition
  step reset_xcheck_cases bash scripts/reset_xcheck_cases.sh
  step slvt_share_cases bash scripts/slvt_share_cases.sh
  step scan_shift_sim_cases bash scripts/scan_shift_sim_cases.sh
  step port_budget_cases bash scripts/port_budget_cases.sh
  step stream_trace_cases python3 scripts/stream_trace.py --cases
  step handoff_readback_cases bash scripts/handoff_readback_cases.sh
}

# patched sources group
eco_group() {
  step eco_top_function signoff_partial "$out/eco_top_function.out" signoff/pcc_top_eco.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out "$out/eco_top_function"
  step eco_stream_trace python3 scripts/stream_trace.py --rtl build/eco/source/rtl --tb build/eco/source/tb \
    --out build/eco/stream_trace
  step reset_xcheck_eco_top python3 scripts/reset_xcheck.py --top pcc_top --rtl build/eco/source/rtl/*.v \
    --out build/eco/reset_xcheck
}

# flow group
flow_group() {
  step flow make -j 3 ci-flow top-views top-synth TOP_VIEWS_FROM=placed
  step partition_slvt python3 scripts/slvt_share.py build/pcc_partition/synth/pcc_partition.v
  step top_early signoff_partial "$out/top_early.out" signoff/pcc_top.toml \
    --early build/pcc_top/synth/pcc_top.v -j 8 --out "$out/top_early"
  step eco_top_synth make eco-top-synth TOP_VIEWS_FROM=placed
  step eco_top_early signoff_partial "$out/eco_top_early.out" signoff/pcc_top_eco.toml \
    --early build/pcc_top_eco/synth/pcc_top.v -j 8 --out "$out/eco_top_early"
}

# the patched sources, before the groups read them
step eco_source make eco-source
function_group &
eco_group &
flow_group &
wait

# verdicts in a fixed order
steps=(eco_source lock top_function partition_function eco_top_function eco_stream_trace
  reset_xcheck_top reset_xcheck_partition reset_xcheck_eco_top reset_xcheck_cases slvt_share_cases
  scan_shift_sim_cases port_budget_cases stream_trace_cases handoff_readback_cases
  flow partition_slvt top_early eco_top_synth eco_top_early)
passed=0
failures=()
for name in "${steps[@]}"; do
  echo "=== $name"
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "PASS $name"
  else
    failures+=("$name")
    tail -n 40 "$out/$name.log" 2>/dev/null || echo "no log"
    echo "FAIL $name"
  fi
done
echo "failed: ${failures[*]:-none}"
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
