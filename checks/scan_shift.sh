#!/bin/bash
set -u
name=scan_shift
key=${CHECK_NAME:-pce}-own-scan-shift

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

netlist=$work/netlist.v
[ "${input##*.}" = v ] && netlist=$input
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# clock gate kind and pin roles of one Liberty cell
gate_kind() {
  zcat -f $lib_dir/$2 | awk -v cell="$1" '
    $0 ~ "^[ \t]*cell[ \t]*\\([ \t\"]*" cell "[ \t\"]*\\)" { inside = 1; next }
    !inside { next }
    /^[ \t]*cell[ \t]*\(/ { exit }
    /^[ \t]*clock_gating_integrated_cell[ \t]*:/ { gating = $0; sub(/^[^:]*:[ \t"]*/, "", gating); sub(/[ \t";]*$/, "", gating) }
    /^[ \t]*pin[ \t]*\(/ { pin = $0; sub(/^[^(]*\([ \t"]*/, "", pin); sub(/[ \t"]*\).*/, "", pin); role[pin] = "signal" }
    /^[ \t]*direction[ \t]*:[ \t]*internal/ { internal[pin] = 1 }
    /^[ \t]*clock_gate_[a-z]+_pin[ \t]*:[ \t]*true/ { role[pin] = $1; sub(/[ \t:].*/, "", role[pin]) }
    END {
      print "gating:" gating
      for (pin in role)
        if (!(pin in internal))
          print pin ":" role[pin]
    }' | sort | paste -sd ' '
}

# models of every cell type in the netlist
cell_models() {
  # Liberty file of each kit cell
  declare -A library_of needed kit_module
  for library in $lib_dir/*SS*.lib $lib_dir/*SS*.lib.gz; do
    [ -f $library ] || continue
    zcat -f $library | sed -nE "s/^\s*cell\s*\(\s*\"?(\w+)\"?\s*\).*/\1 ${library##*/}/p"
  done > $work/liberty_cells.txt
  while read cell library; do
    library_of[$cell]=$library
  done < $work/liberty_cells.txt
  [ -n "${library_of[ICGx1_ASAP7_75t_R]:-}" ] || miss "cannot run, no slow-corner Liberty in $lib_dir defines ICGx1_ASAP7_75t_R"

  # macros and locked clock gates from tb/sram, the rest from the Liberty
  unmodeled=""
  kit_cells=""
  for cell in $(grep -ohE '^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(' $netlist | awk '$1 != "module" {print $1}' | sort -u); do
    if grep -qE "^\s*module\s+$cell\b" tb/sram/*.v; then
      continue
    fi
    library=${library_of[$cell]:-}
    if [ -z "$library" ]; then
      unmodeled="$unmodeled $cell"
      continue
    fi
    kit_cells="$kit_cells $cell"
    needed[$library]=1
  done

  # cell models from the slow-corner Liberty, where Yosys turns each function and flop group into logic
  libraries=""
  for library in "${!needed[@]}"; do
    libraries="$libraries read_liberty -ignore_miss_func $lib_dir/$library;"
  done
  yosys -q -p "$libraries write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 \
    || miss "Yosys cannot make cell models, $(grep -m1 -i error $work/cells.log)"
  for cell in $(sed -nE 's/^module\s+(\w+).*/\1/p' $work/cells.v); do
    kit_module[$cell]=1
  done

  # Yosys leaves the integrated clock gates out. A gate of the same gating type and pin roles as ICGx1_ASAP7_75t_R
  # gets a wrapper around the locked model in tb/sram.
  reference=$(gate_kind ICGx1_ASAP7_75t_R ${library_of[ICGx1_ASAP7_75t_R]})
  : > $work/gates.v
  for cell in $kit_cells; do
    [ -n "${kit_module[$cell]:-}" ] && continue
    if [ "$(gate_kind $cell ${library_of[$cell]})" != "$reference" ]; then
      unmodeled="$unmodeled $cell"
      continue
    fi
    cat >> $work/gates.v <<GATE
module $cell (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

GATE
  done

  set -- $unmodeled
  [ $# = 0 ] || miss "no model for cell$([ $# = 1 ] || echo s) $*"
}

# OpenROAD cannot link a cell that has no view, so a netlist gets its models before the chains are traced
[ "$netlist" = "$input" ] && cell_models

# chains traced from the netlist
SCAN_INPUT=$input SCAN_WORK=$work timeout 900 openroad -exit -no_init -no_splash checks/scan_chains.tcl \
  > $work/chains.log 2>&1
status=$?
grep -E "^(MISS|scan_chains)" $work/chains.log
[ $status = 0 ] || miss "cannot trace the chains of $input (exit $status), $(grep -m1 -E '^(MISS|Error)' $work/chains.log)"
[ "$netlist" = "$input" ] || cell_models

# the macros and the locked clock gates come from tb/sram
if ! iverilog -g2012 -I $work -s scan_shift_tb -o $work/sim.vvp $netlist $work/cells.v $work/gates.v tb/sram/*.v \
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
