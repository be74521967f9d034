#!/usr/bin/env bash
# Scan shift simulation of both levels' netlists with poppy
set -u
cd "$(dirname "$0")/.."

slice_netlist=${1:-build/acq_slice/3_place.v}
top_netlist=${2:-build/polecat_acq/3_place.v}
slice_log=${SLICE_SCAN_LOG:-build/acq_slice/logs/3_scan.log}
top_log=${TOP_SCAN_LOG:-build/polecat_acq/logs/3_scan.log}
out=${OUT:-build/scan_sim}
threads=${THREADS:-4}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Stop at once without the kit
if [ ! -d "$kit" ]; then
  echo "scan: FAIL  no kit at $kit (PDK_ROOT)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Kit models of the cells and memories, without timing
models=(-DFUNCTIONAL -nospecify
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

passed=0
failed=0
for level in acq_slice polecat_acq; do
  log=$out/$level.log
  args=$out/$level.args
  rm -f "$args"

  # Take the chain lengths from the scan stage, and the top's slice chains from the slice
  if [ "$level" = acq_slice ]; then
    netlists=("$slice_netlist")
    python3 scripts/scan_chains.py --module acq_slice --netlist "$slice_netlist" --log "$slice_log" \
      --args "$args" > "$out/$level.chains"
  else
    netlists=("$slice_netlist" "$top_netlist")
    python3 scripts/scan_chains.py --module polecat_acq --netlist "$top_netlist" --log "$top_log" \
      --slice-netlist "$slice_netlist" --slice-log "$slice_log" --args "$args" > "$out/$level.chains"
  fi
  cat "$out/$level.chains"
  passed=$(( passed + $(grep -c '^scan: pass ' "$out/$level.chains") ))
  failed=$(( failed + $(grep -c '^scan: FAIL ' "$out/$level.chains") ))
  if [ ! -s "$args" ]; then
    echo "scan: FAIL  $level shift not run, no chain lengths"
    failed=$(( failed + 1 ))
    continue
  fi

  # Shift every chain of the level from an unknown state
  echo "scan: $level started with ${netlists[*]}"
  start=$(date +%s)
  mapfile -t lengths < "$args"
  timeout 900 poppy sim --threads "$threads" --build-threads "$threads" "${models[@]}" "${netlists[@]}" \
    tests/scan/scan_pkg.sv tests/scan/memory_quiet.sv tests/scan/scan_shift.sv "tests/scan/${level}_scan_tb.sv" --top "${level}_scan_tb" "${lengths[@]}" \
    2>&1 | tee "$log" | grep --line-buffered '^scan: '
  status=${PIPESTATUS[0]}
  echo "scan: $level ended in $(( $(date +%s) - start )) s with exit code $status"

  # Count its results, and a run that stopped early or reported errors as one more failure
  passed=$(( passed + $(grep -c '^scan: pass ' "$log") ))
  failed=$(( failed + $(grep -c '^scan: FAIL ' "$log") ))
  if [ "$status" -ne 0 ] || ! grep -q '^scan: done' "$log"; then
    grep -m 10 -i 'error' "$log"
    echo "scan: FAIL  $level run ended with exit code $status (see $log)"
    failed=$(( failed + 1 ))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
