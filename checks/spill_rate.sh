#!/bin/bash
set -u
name=spill_rate
key=${CHECK_NAME:-pce}-own-spill-rate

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

need_tools verilator make g++ python3 timeout
design_sources
work=$work_root/spill_rate
mkdir -p $work

# the bench's models and drivers, without its top
mapfile -t bench < <(python3 -c 'import json, os, sys
bench = json.load(open(sys.argv[1]))["bench"]
print("\n".join(f for f in bench["files"] if os.path.basename(f) != "%s.sv" % bench["top"]))' "$design_json") \
  || miss "cannot run, $design_json holds no bench"
for file in "${bench[@]}"; do
  [ -f "$file" ] || miss "cannot run, $file missing"
done

# verilator takes kit cells as a library with -v
libraries=("${libraries[@]/#-l/-v}")

# build
rm -rf $work/obj
if ! timeout 1200 verilator --binary --timing -j ${CHECK_THREADS:-2} -Wno-fatal -Wno-lint -Wno-style \
    --top-module spill_rate_tb --timescale 1ns/1ps -Mdir $work/obj \
    "${bench[@]}" "${files[@]}" "${models[@]}" "${libraries[@]}" checks/spill_rate_tb.sv > $work/build.log 2>&1; then
  grep -m10 -E "%Error|error:" $work/build.log
  first=$(grep -m1 -E "%Error|error:" $work/build.log | cut -c1-160)
  miss "Verilator cannot build the testbench: ${first:-see $work/build.log}"
fi

# simulate
start=$(date +%s)
timeout 900 $work/obj/Vspill_rate_tb > $work/sim.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -m10 "^ERROR" $work/sim.log
grep -E "^(spill_rate|FIGURE|SPILL RATE)" $work/sim.log
echo "spill_rate: simulation took $seconds s"
[ $status = 124 ] && miss "simulation timed out after 900 s"
[ $status = 0 ] || miss "simulation stopped with exit $status"
rate=$(grep -m1 -E "^spill_rate [0-9]+ beats per kcycle" $work/sim.log | awk '{print $2}')
cycles=$(grep -m1 "^spill_rate window cycles" $work/sim.log | awk '{print $10}')
drains=$(grep -m1 "stripes completed" $work/sim.log | sed -E 's/.* ([0-9]+) drained.*/\1/')
if [ -z "$rate" ]; then
  miss "simulation ended without a figure, $(grep -m1 -E '^(ERROR|SPILL RATE)' $work/sim.log | cut -c1-200)"
fi
if ! grep -q "^SPILL RATE PASS" $work/sim.log; then
  failure=$(grep -m1 "^ERROR" $work/sim.log | sed 's/^ERROR [^:]*: //' | cut -c1-200)
  miss "$rate beats per kcycle against 700 over $cycles cycles with $drains stripes drained${failure:+, $failure}"
fi
passed "$rate beats per kcycle over $cycles cycles with $drains stripes drained"
