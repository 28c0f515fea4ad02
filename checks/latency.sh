#!/bin/bash
set -u
name=latency
key=${CHECK_NAME:-pce}-own-latency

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
work=$work_root/latency
mkdir -p $work
icarus_compile latency_tb checks/latency_tb.v $work/sim.vvp

timeout 300 vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
grep -E "^(FAIL|latency)" $work/sim.log | head -20
[ $status = 124 ] && miss "simulation timed out after 300 s"
[ $status = 0 ] || miss "simulation stopped with exit $status"
worst=$(grep -m1 "^latency worst" $work/sim.log | awk '{print $3}')
[ -n "$worst" ] || miss "simulation ended without a figure (exit $status), $(grep -m1 '^FAIL' $work/sim.log)"
if grep -q "^FAIL" $work/sim.log || ! grep -q "^LATENCY PASS" $work/sim.log; then
  failure=$(grep -m1 "^FAIL" $work/sim.log)
  miss "ingress register to parity write $worst cycles against 8${failure:+, $failure}"
fi
passed "$worst cycles"
