#!/usr/bin/env bash
# Output stage induction proof
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=${1:-}
name=output_stage
if [ -n "$patch_file" ]; then
  name=output_stage_$(basename "$patch_file" .patch)
fi
work=$root/build/proof/$name

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v $tool > /dev/null || { echo "proof-output: $tool not found, no proof"; exit 1; }
done

# Copy the RTL and the proof files
rm -rf "$work"
mkdir -p "$work/rtl/top"
cp "$root"/rtl/clock_gate.sv "$work/rtl/"
cp "$root"/rtl/top/{readout_engine,rd_output,rd_reorder}.sv "$work/rtl/top/"
cp "$root"/tests/proof/{output_stage.sv,output_stage.sby,clock_toggle.v,sg13g2_slgcp_1.sv} "$work/"

# Damage the copy
if [ -n "$patch_file" ]; then
  echo "proof-output: patching the RTL copy with $patch_file"
  grep '^#' "$patch_file" | sed 's/^# */proof-output:   /'
  patch -p1 -s --no-backup-if-mismatch -d "$work" < "$patch_file" || { echo "proof-output: $patch_file does not apply"; exit 1; }
fi

# Run the proof
echo "proof-output: proving in $work"
start=$(date +%s)
(cd "$work" && sby -f output_stage.sby) > "$work/sby.log" 2>&1
sby_status=$?
grep -E 'summary:|DONE|ERROR|BMC failed|Assert failed in|Temporal induction|Assumptions are unsatisfiable' "$work/sby.log" \
  | grep -v 'engine_0.induction: .*Assert failed' | sed 's/^SBY *[0-9:]* //'
seconds=$(( $(date +%s) - start ))

# Read the verdict. A counterexample exits with 2, so that a fault run can tell it from a
# proof that did not finish.
verdict=$(awk '{print $1; exit}' "$work/output_stage/status" 2>/dev/null)
if [ "$sby_status" -eq 0 ] && [ "$verdict" = PASS ]; then
  echo "proof-output: PASS, the push, load and pointer rules and the two copy checks proved by induction in $seconds s"
  exit 0
fi
echo "proof-output: ${verdict:-no verdict} (exit $sby_status) after $seconds s, see $work/sby.log"
if [ "$verdict" = FAIL ]; then
  exit 2
fi
exit 1
