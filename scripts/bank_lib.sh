#!/usr/bin/env bash
# Run-time timing view of the CIR banks
set -euo pipefail

source_lib=$1
out_lib=$2
budget=${3:-0.10}

# Replace the address and mask slew limit
# The kit sets 0.04 ns on addr0, addr1 and wmask0, the edge of its typical-only
# tables, which no sky130hd driver reaches at ss and which stops slew repair.
# The copy holds these pins to the budget that a strong driver within about
# 50 um meets instead.
mkdir -p "$(dirname "$out_lib")"
sed -E "s/^([[:space:]]*max_transition[[:space:]]*:[[:space:]]*)0\.04[[:space:]]*;/\1$budget;/" \
  "$source_lib" > "$out_lib.tmp"

# Check the three buses
changed=$(grep -c -E "^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*$budget;" "$out_lib.tmp" || true)
if [ "$changed" -ne 3 ]; then
  echo "bank_lib: expected 3 limits on addr0, addr1 and wmask0, changed $changed" >&2
  rm -f "$out_lib.tmp"
  exit 1
fi
mv "$out_lib.tmp" "$out_lib"
echo "bank_lib: wrote $out_lib with a $budget ns limit on addr0, addr1 and wmask0"
