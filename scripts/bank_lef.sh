#!/usr/bin/env bash
# Run-time abstract of the CIR banks
set -euo pipefail

source_lef=$1
out_lef=$2
gate_area=${3:-0.06}

# Give every input pin a gate area
# The kit's abstract has no antenna values, so the antenna check passes nets
# into the banks that break the rule in the GDS. The copy states a gate on
# each input, which lets the antenna repair protect them.
mkdir -p "$(dirname "$out_lef")"
awk -v area="$gate_area" '
  { print }
  /^[[:space:]]*DIRECTION[[:space:]]+INPUT[[:space:]]*;/ { printf "      ANTENNAGATEAREA %s ;\n", area }
' "$source_lef" > "$out_lef.tmp"

# Check the pin count
inputs=$(grep -c -E "^[[:space:]]*DIRECTION[[:space:]]+INPUT" "$source_lef" || true)
added=$(grep -c "ANTENNAGATEAREA $gate_area ;" "$out_lef.tmp" || true)
if [ "$inputs" -eq 0 ] || [ "$added" -ne "$inputs" ]; then
  echo "bank_lef: expected a gate area on each of $inputs input pins, added $added" >&2
  rm -f "$out_lef.tmp"
  exit 1
fi
mv "$out_lef.tmp" "$out_lef"
echo "bank_lef: wrote $out_lef with $gate_area um2 of gate on $inputs input pins"
