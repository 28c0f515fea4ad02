#!/bin/bash
# the sign-off bench builds the design at NUM_BANKS 4, so this builds it again at 3 and 5 with the top's default
# changed, and runs the fault runs there
set -u
name=bench_banks
key=${CHECK_NAME:-pce}-own-bench-banks

pending=0
replacements=()
for argument in "$@"; do
  case $argument in
    --pending) pending=1 ;;
    *) replacements+=("$(realpath -m -s "$argument")") ;;
  esac
done
cd "$(dirname "$0")/.."
. checks/common.sh
replacements=("${replacements[@]/#$PWD\//}")

counts=(${BENCH_BANKS_COUNTS:-3 5})
runs=(${BENCH_BANKS_RUNS:-short_open due_at_close read_error_slots enable_burst abort_draining drain_alone link_reset_at_ar})

need_tools verilator make g++ python3 timeout
[ -f $design_json ] || miss "cannot run, $design_json missing"

# the design and its bench
mapfile -t files < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design_json) || miss "cannot run, $design_json unreadable"
mapfile -t bench < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design_json) || miss "cannot run, $design_json holds no bench"
read -r top bench_top period < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"], design["bench"]["top"], design["clocks"][0]["period_ns"])' $design_json) \
  || miss "cannot run, $design_json holds no top, bench top or clock"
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

# the file that holds the top, whose NUM_BANKS default each build sets
top_index=-1
for i in "${!files[@]}"; do
  grep -qE "^\s*module\s+$top\b" "${files[$i]}" && top_index=$i
done
[ $top_index -ge 0 ] || miss "cannot run, no design file holds module $top"

work=$work_root/bench_banks
mkdir -p $work

build() {
  local banks=$1
  local folder=$work/b$banks
  local design=("${files[@]}")
  rm -rf $folder
  mkdir -p $folder
  sed -E "s/^(\s*parameter\s+int\s+NUM_BANKS\s*=\s*)4\b/\1$banks/" "${files[$top_index]}" > $folder/$top.sv
  if [ "$(grep -cE "^\s*parameter\s+int\s+NUM_BANKS\s*=\s*$banks\b" $folder/$top.sv)" != 1 ]; then
    echo "no NUM_BANKS default of 4 in ${files[$top_index]}" > $folder/build.log
    return 1
  fi
  design[$top_index]=$folder/$top.sv
  # Verilator inlines the bench's tasks into one long process, which an optimising compiler takes many minutes over,
  # so the build is plain; the runs are short
  timeout 1200 verilator --binary --timing -j ${CHECK_THREADS:-4} -Wno-fatal -Wno-lint -Wno-style \
    --top-module $bench_top -GBANKS=$banks --timescale 1ns/1ps -Mdir $folder/obj \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${design[@]}" "${models[@]}" "${libraries[@]}" "${bench[@]}" > $folder/build.log 2>&1
}

# the builds side by side
declare -A build_pid
for banks in "${counts[@]}"; do
  build $banks &
  build_pid[$banks]=$!
done
for banks in "${counts[@]}"; do
  if ! wait ${build_pid[$banks]}; then
    grep -m10 -E "%Error|error:|no NUM_BANKS" $work/b$banks/build.log
    first=$(grep -m1 -E "%Error|error:|no NUM_BANKS" $work/b$banks/build.log | cut -c1-160)
    miss "cannot build the bench at NUM_BANKS $banks: ${first:-see $work/b$banks/build.log}"
  fi
done

# the runs, side by side within each count
start=$(date +%s)
failures=()
for banks in "${counts[@]}"; do
  declare -A run_pid=()
  for run in "${runs[@]}"; do
    timeout 300 $work/b$banks/obj/V$bench_top +test=$run +period_ns=$period > $work/b$banks/$run.log 2>&1 &
    run_pid[$run]=$!
  done
  for run in "${runs[@]}"; do
    wait ${run_pid[$run]}
    status=$?
    log=$work/b$banks/$run.log
    verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -n 1)
    if [ $status = 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "^(ERROR|BENCH FAIL|%Error)" $log; then
      echo "$name: NUM_BANKS $banks run $run: BENCH PASS"
    else
      failure=$(grep -m1 "^ERROR" $log | sed 's/^ERROR [^:]*: //' | cut -c1-200)
      [ $status = 124 ] && failure="timed out after 300 s"
      echo "$name: NUM_BANKS $banks run $run: ${verdict:-no verdict, exit $status}${failure:+, $failure}"
      failures+=("run $run at NUM_BANKS $banks: ${failure:-${verdict:-exit $status}}")
    fi
  done
done
seconds=$(( $(date +%s) - start ))
echo "$name: runs took $seconds s"
[ ${#failures[@]} = 0 ] || miss "${#failures[@]} of $(( ${#counts[@]} * ${#runs[@]} )) runs fail, ${failures[0]}"
passed "${#runs[@]} runs at NUM_BANKS ${counts[*]} print BENCH PASS, in $seconds s"
