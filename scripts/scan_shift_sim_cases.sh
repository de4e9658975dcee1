#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${1:-build/checks/scan_shift_sim_cases}
mkdir -p "$out"
caught=0
missed=0

# one run against its expected text
judge() {
  local name=$1 status=$2 expected=$3 log=$4
  if [ "$expected" = "PASS" ]; then
    if [ "$status" -eq 0 ] && grep -q "^PASS scan_shift_sim" "$log"; then
      echo "$name: passed as expected"
      caught=$((caught + 1))
      return
    fi
    echo "$name: should pass"
  elif [ "$status" -eq 0 ]; then
    echo "$name: passed the check, should fail on $expected"
  elif grep -q "^FAIL scan_shift_sim .*$expected" "$log"; then
    echo "$name: failed as expected on $expected"
    caught=$((caught + 1))
    return
  else
    echo "$name: failed without $expected"
  fi
  tail -n 3 "$log"
  missed=$((missed + 1))
}

# the small netlist, good and damaged
cases=("none:PASS" "open:stops after" "enable:bits wrong" "crossed:reaches scan_out"
       "floating:cell inputs have no driver")
for item in "${cases[@]}"; do
  damage=${item%%:*}
  expected=${item#*:}
  name=scan_tiny_$damage
  if ! python3 tests/cases/scan_stitch.py --damage "$damage" --out "$out/$name.v" > "$out/$name.build.log" 2>&1; then
    echo "$name: the netlist was not built"
    tail -n 3 "$out/$name.build.log"
    missed=$((missed + 1))
    continue
  fi
  python3 scripts/scan_shift_sim.py "$out/$name.v" --out "$out/$name" > "$out/$name.log" 2>&1
  judge "$name" $? "$expected" "$out/$name.log"
done

# no verilator on the path, and too little time
tools="$out/tools_without_verilator"
mkdir -p "$tools"
ln -sf "$(command -v yosys)" "$tools/yosys"
name=scan_tiny_no_verilator
env PATH="$tools" "$(python3 -c "import sys; print(sys.executable)")" scripts/scan_shift_sim.py "$out/scan_tiny_none.v" --out "$out/$name" \
  > "$out/$name.log" 2>&1
judge "$name" $? "verilator not found" "$out/$name.log"

# a stand-in verilator that never ends, so that the time-out does not rest
# on a real build's time (one took 4 s against a limit of 5)
slow="$out/tools_slow_verilator"
mkdir -p "$slow"
printf '#!/bin/sh\nsleep 60\n' > "$slow/verilator"
chmod +x "$slow/verilator"
name=scan_tiny_timeout
env PATH="$slow:$PATH" python3 scripts/scan_shift_sim.py "$out/scan_tiny_none.v" --timeout 2 --out "$out/$name" \
  > "$out/$name.log" 2>&1
judge "$name" $? "timed out after 2 s" "$out/$name.log"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
