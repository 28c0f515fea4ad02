#!/bin/bash
set -u
name=drain_saturation
key=pce_eco1-own-drain-saturation

pending=0
replacements=()
for argument in "$@"; do
  case $argument in
    --pending) pending=1 ;;
    *) replacements+=("$(realpath -m -s "$argument")") ;;
  esac
done
cd "$(dirname "$0")/.."
# the check exists for the ECO's patched copy alone
CHECK_DESIGN=${CHECK_DESIGN:-build/pce_eco1/design.json}
. checks/common.sh
replacements=("${replacements[@]/#$PWD\//}")

need_tools verilator make g++ python3 timeout
[ -f $design_json ] || miss "cannot run, $design_json missing"

# the patched design and its bench
mapfile -t files < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design_json) || miss "cannot run, $design_json unreadable"
mapfile -t bench < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design_json) || miss "cannot run, $design_json holds no bench"
period=$(python3 -c 'import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design_json) || miss "cannot run, $design_json holds no clock"
[ ${#files[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || miss "cannot run, $design_json lists no files"
for file in "${bench[@]}"; do
  [ -f "$file" ] || miss "cannot run, $file missing"
done

# a file given stands in for the design file that holds the same module
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || miss "cannot run, $replacement missing"
  module=$(grep -m1 -oE "^\s*module\s+\w+" "$replacement" | awk '{print $2}')
  [ -n "$module" ] || miss "cannot run, $replacement holds no module"
  found=0
  for i in "${!files[@]}"; do
    if grep -qE "^\s*module\s+$module\b" "${files[$i]}" 2> /dev/null; then
      files[$i]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || miss "cannot run, no design file holds module $module"
done
design_sources
libraries=("${libraries[@]/#-l/-v}")

work=$work_root/drain_saturation
mkdir -p $work

# build
rm -rf $work/obj
if ! timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pce_tb \
    --timescale 1ns/1ps -Mdir $work/obj -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
    "${files[@]}" "${models[@]}" "${libraries[@]}" "${bench[@]}" > $work/build.log 2>&1; then
  grep -m10 -E "%Error|error:" $work/build.log
  first=$(grep -m1 -E "%Error|error:" $work/build.log | cut -c1-160)
  miss "Verilator cannot build the testbench: ${first:-see $work/build.log}"
fi

# simulate
start=$(date +%s)
timeout 900 $work/obj/Vpce_tb +test=drain_saturation +period_ns=$period > $work/sim.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -m10 "^ERROR" $work/sim.log
grep -E "^run drain_saturation" $work/sim.log
echo "drain_saturation: simulation took $seconds s"
[ $status = 124 ] && miss "simulation timed out after 900 s"
[ $status = 0 ] || miss "simulation stopped with exit $status"
verdict=$(grep -E "^BENCH (PASS|FAIL)" $work/sim.log | tail -n 1)
if [ "$verdict" != "BENCH PASS" ]; then
  failure=$(grep -m1 "^ERROR" $work/sim.log | sed 's/^ERROR [^:]*: //' | cut -c1-200)
  miss "${failure:-the run ended without BENCH PASS}"
fi
drained=$(grep -m1 "^run drain_saturation" $work/sim.log | sed -E 's/.* ([0-9]+) drained.*/\1/')
passed "each half of DRAIN_COUNT stops at ffff, $drained stripes drained in $seconds s"
