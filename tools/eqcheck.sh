#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
work=$2

# Work in the real folder
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so everything is copied one folder below the resolved work folder.
mkdir -p "$work/in"
work=$(realpath "$work")
inputs=$work/in
rm -rf "$inputs"/*

# Find scan
scan=0
if grep -q 'sky130_fd_sc_hd__s\(e\)\?df' "$netlist"; then
  scan=1
fi
echo "eqcheck: $netlist against the RTL, scan stitched: $scan"

# Write the reference
remove=()
if [ "$scan" = 1 ]; then
  remove=(--remove-port scan_out)
fi
echo "eqcheck: writing the reference"
$SYNTH ref --top "$TOP" --lib "$CELL_LIB" --lib "$SRAM_LIB" "${remove[@]}" \
  -o "$inputs/ref.v" --findings "$inputs/ref.findings" --threads "$THREADS" $RTL_FILES
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$inputs/ref.findings"; then
  echo "eqcheck: the reference holds unknown values:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$inputs/ref.findings"
fi

# Copy the netlist
# With scan stitched, scan_out becomes an inner wire, as the RTL ties it low.
if [ "$scan" = 1 ]; then
  perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/^(\s*)output(\s*\[7:0\]\s*)scan_out;/$1wire$2scan_out;/m' \
    "$netlist" > "$inputs/net.v"
  if grep -q -E '^\s*output.*\bscan_out\b' "$inputs/net.v"; then
    echo "eqcheck: could not take scan_out off the netlist" >&2
    exit 1
  fi
else
  cp "$netlist" "$inputs/net.v"
fi

# Merge clock gate clones into their gates
# The clock tree stage splits each clock gate into clones that share its
# enable and test enable; the checker pairs registers by name and finds no
# partner for a clone's latch, so the proof is inconclusive. The clones are
# joined back to their gates in the copy, which the merge refuses unless
# each clone's enable, test enable and clock come from its gate's.
if grep -q 'sky130_fd_sc_hd__sdlclkp_[0-9]* \\\?[^ ]*_clone[0-9]' "$inputs/net.v"; then
  python3 scripts/merge_gate_clones.py "$inputs/net.v" "$inputs/merged.v"
  mv "$inputs/merged.v" "$inputs/net.v"
fi

# Copy the synthesis stages
hints=""
if [ -d "$SYNTH_STAGES" ]; then
  cp -r "$SYNTH_STAGES" "$inputs/stages"
  hints="hints: ['in/stages']"
fi

# Write the job
constants=""
if [ "$scan" = 1 ]; then
  constants="constants: {scan_en: 0}"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$CELL_LIB', '$SRAM_LIB']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
$constants
$hints
threads: $THREADS
budget_wall_s: $EQ_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
echo "eqcheck: proving, at most $EQ_BUDGET s on $THREADS threads"
start=$(date +%s)
status=0
(cd "$work" && $EQCHECK --config job.yaml) || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL (1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
  exit 1
fi
echo "eqcheck: PASS"
