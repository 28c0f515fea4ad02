#!/bin/bash
set -u
name=four_state
key=${CHECK_NAME:-pce}-own-four-state

pending=0
files=()
for argument in "$@"; do
  case $argument in
    --pending) pending=1 ;;
    *) files+=("$(realpath -m -s "$argument")") ;;
  esac
done
cd "$(dirname "$0")/.."
. checks/common.sh
files=("${files[@]/#$PWD\//}")

need_tools iverilog vvp python3 timeout
design_sources
work=$work_root/four_state
mkdir -p $work
icarus_compile four_state_tb checks/four_state_tb.v $work/sim.vvp

# simulate
timeout 900 vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
grep -E "^(UNKNOWN|RESET VALUE|FAIL|four_state)" $work/sim.log | head -40
[ $status = 124 ] && miss "simulation timed out after 900 s"
[ $status = 0 ] || miss "simulation stopped with exit $status"
summary=$(grep -m1 "^four_state samples" $work/sim.log)
[ -n "$summary" ] || miss "simulation ended without a summary (exit $status)"
unknown=$(echo "$summary" | awk '{print $5}')
resets=$(echo "$summary" | awk '{print $7}')
echo "four_state: $unknown unknown control-output samples, $resets reset-value misses"

if ! grep -q "^FOUR STATE PASS" $work/sim.log; then
  outputs=$(grep "^UNKNOWN" $work/sim.log | awk '{print $2}' | paste -sd, - | sed 's/,/, /g')
  failure=$(grep -m1 -E "^(FAIL|RESET VALUE)" $work/sim.log)
  miss "$unknown unknown control-output samples${outputs:+ ($outputs)}, $resets reset-value misses${failure:+, $failure}"
fi
passed "$unknown unknown samples in $(echo "$summary" | awk '{print $3}') cycles"
