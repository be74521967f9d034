#!/usr/bin/env bash
# Output stage proof fault run
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
caught=0
missed=0

# Prove each patched copy and expect a counterexample on the rule its patch names
for patch_file in "$root"/tests/cases/proof_*.patch; do
  rule=$(grep '^#' "$patch_file" | grep -o '[a-z]*_rule' | head -1)
  name=$(basename "$patch_file" .patch)
  log=$root/build/proof/$name.out
  mkdir -p "$root/build/proof"
  bash "$root/tests/proof/prove_output.sh" "$patch_file" > "$log" 2>&1
  status=$?
  if [ -z "$rule" ]; then
    echo "proof-faults: $name names no rule, MISSED"
    missed=$((missed + 1))
  elif [ "$status" -eq 2 ] && grep -Eq "Assert failed in output_stage_proof: (g_load\[[0-9]+\]\.)?$rule\$" "$log"; then
    echo "proof-faults: $name caught by $rule ($(grep -m1 -o 'failed assertion .* step [0-9]*' "$log" | sed 's/.* step/step/'))"
    caught=$((caught + 1))
  else
    echo "proof-faults: $name MISSED, exit $status, see $log"
    missed=$((missed + 1))
  fi
done

echo "proof-faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
