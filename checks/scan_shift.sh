#!/bin/bash
set -u
name=scan_shift
key=pce-own-scan-shift

pending=0
input=""
for argument in "$@"; do
  case $argument in
    --pending) pending=1 ;;
    *) input=$(realpath -m -s "$argument") ;;
  esac
done
cd "$(dirname "$0")/.."
. checks/common.sh
input=${input#$PWD/}
if [ -z "$input" ]; then
  for candidate in build/pce/6_final.odb build/pce/4_place.odb; do
    if [ -f $candidate ]; then
      input=$candidate
      break
    fi
  done
fi
[ -n "$input" ] && [ -f "$input" ] || miss "cannot run, no scanned database or netlist ${input:-in build/pce}"
echo "scan_shift: $input"

need_tools openroad yosys iverilog vvp timeout
work=$work_root/scan_shift
rm -rf $work
mkdir -p $work

# chains traced from the netlist
SCAN_INPUT=$input SCAN_WORK=$work timeout 900 openroad -exit -no_init -no_splash checks/scan_chains.tcl \
  > $work/chains.log 2>&1
status=$?
grep -E "^(MISS|scan_chains)" $work/chains.log
[ $status = 0 ] || miss "cannot trace the chains of $input (exit $status), $(grep -m1 -E '^(MISS|Error)' $work/chains.log)"
netlist=$work/netlist.v
[ "${input##*.}" = v ] && netlist=$input

# cell models from the slow-corner Liberty, where Yosys turns each function and flop group into logic
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for flavor in LVT SLVT RVT; do
  for group in AO_${flavor}_SS_nldm_211120 INVBUF_${flavor}_SS_nldm_220122 OA_${flavor}_SS_nldm_211120 \
      SIMPLE_${flavor}_SS_nldm_211120; do
    libraries="$libraries read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group.lib.gz;"
  done
  libraries="$libraries read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib;"
done
yosys -q -p "$libraries write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 \
  || miss "Yosys cannot make cell models, $(grep -m1 -i error $work/cells.log)"

# the clock gate and the macros are not in the Liberty models
if ! iverilog -g2012 -I $work -s scan_shift_tb -o $work/sim.vvp $netlist $work/cells.v tb/sram/*.v \
    checks/scan_shift_tb.v > $work/compile.log 2>&1; then
  head -20 $work/compile.log
  miss "Icarus cannot compile the scanned netlist, $(grep -m1 -iE 'error|sorry' $work/compile.log | cut -c1-160)"
fi

timeout 1800 vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
grep -E "^chain" $work/sim.log | head -40
[ $status = 124 ] && miss "simulation timed out after 1800 s"
[ $status = 0 ] || miss "simulation stopped with exit $status"
summary=$(grep -m1 "^scan_shift chains" $work/sim.log)
[ -n "$summary" ] || miss "simulation ended without a summary (exit $status)"
chains=$(echo "$summary" | awk '{print $3}')
failed=$(echo "$summary" | awk '{print $5}')
longest=$(grep -E "^chain" $work/sim.log | awk '{print $4}' | sort -n | tail -1)
echo "scan_shift: $chains chains, longest $longest flops, $failed failed"
if ! grep -q "^SCAN SHIFT PASS" $work/sim.log; then
  first=$(grep -E "^chain" $work/sim.log | grep -vm1 "mismatches 0$")
  miss "$failed of $chains chains fail to shift, first: $first"
fi
passed "$chains chains, longest $longest flops"
