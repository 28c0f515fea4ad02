work_root=${CHECK_WORK:-build/checks}
# an ECO's patched copy has a design.json of its own
design_json=${CHECK_DESIGN:-design.json}

# replace, add or drop one row of signoff/pending, keyed by its first word
pending_row() {
  touch signoff/pending
  grep -v "^$1[[:space:]]" signoff/pending > signoff/pending.new || true
  if [ -n "$2" ]; then
    printf '%s  %s\n' "$1" "$2" >> signoff/pending.new
  fi
  mv signoff/pending.new signoff/pending
}

# print the miss and its pending row, then stop
miss() {
  echo "$name: FAIL $1"
  echo "$key  $1"
  if [ "$pending" = 1 ]; then
    pending_row "$key" "$1"
  fi
  exit 1
}

passed() {
  echo "$name: PASS${1:+, $1}"
  if [ "$pending" = 1 ]; then
    pending_row "$key" ""
  fi
  exit 0
}

need_tools() {
  for tool in "$@"; do
    command -v $tool > /dev/null || miss "cannot run, $tool not found"
  done
}

# rtl in design.json order, or the files given, then the sram models and any kit cell they lack
design_sources() {
  if [ ${#files[@]} = 0 ]; then
    mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
      || miss "cannot run, $design_json unreadable"
    [ ${#files[@]} -gt 0 ] || miss "cannot run, $design_json lists no files"
  fi
  for file in "${files[@]}"; do
    [ -f "$file" ] || miss "cannot run, $file missing"
  done

  models=(tb/sram/*.v)
  [ -f "${models[0]}" ] || models=()

  kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  libraries=()
  for cell in $(grep -ohE "\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b" "${files[@]}" | sort -u); do
    if ! grep -qsE "^\s*module\s+$cell\b" "${models[@]}" /dev/null; then
      [ -f "$kit_cells" ] || miss "cannot run, no model of $cell and no kit models at $kit_cells"
      libraries=(-l "$kit_cells")
    fi
  done
}

# compile with Icarus, and stop on anything it cannot read
icarus_compile() {
  local top=$1
  local bench=$2
  local output=$3
  if ! iverilog -g2012 -s $top -o $output "${files[@]}" "${models[@]}" "${libraries[@]}" $bench \
      > $output.log 2>&1; then
    grep -v "ifnone with an edge-sensitive path" $output.log | head -20
    first=$(grep -v "ifnone with an edge-sensitive path" $output.log | grep -m1 -iE "error|sorry" | cut -c1-160)
    miss "Icarus cannot compile the RTL: $first"
  fi
  # the constant-select notice only widens a sensitivity list, so it is left out of the listing
  grep -E "sorry|warning" $output.log | grep -vE "ifnone with an edge-sensitive path|constant selects in always_" | head -10
}
