#!/usr/bin/env bash
# Build the testbench and run every plusargs entry of the design description, or of the run list in RUNS
set -u
cd "$(dirname "$0")/.."

design=${DESIGN:-designs/polecat_acq.json}
out=${OUT:-build/tb}
jobs=${JOBS:-4}
mkdir -p "$out/logs"

# Read the file lists and runs, with the bench and model under SOURCE_ROOT when it is given
root=${SOURCE_ROOT:+$SOURCE_ROOT/}
bench_files=$(for file in model/acq_model_pkg.sv model/sample_history_pkg.sv model/trigger_model_pkg.sv \
  model/sequence_model_pkg.sv model/record_model_pkg.sv tb/acq_tb_pkg.sv tb/acq_scoreboard_pkg.sv \
  tb/acq_tb_if.sv tb/reg_driver.sv tb/acq_tests_pkg.sv tb/adc_driver.sv tb/readout_monitor.sv \
  tb/trigger_monitor.sv tb/polecat_acq_tb.sv; do echo "$root$file"; done)
files=${RTL_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")}
listed=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
if [ "$(echo $listed)" != "$(echo $bench_files)" ]; then
  echo "note: the bench files in $design differ from this script's list"
fi

# Bound checks on the design's inner pins run in every run here. The sign-off bench may not reach
# inside the design, so the design description leaves them out.
bound_checks="${root}tb/slice_pin_checks.sv ${root}tb/snapshot_age_check.sv"
files="$files $bench_files $bound_checks ${BENCH_EXTRA:-}"
top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
if [ -n "${RUNS:-}" ]; then
  mapfile -t runs < <(grep -v '^#\|^$' "$RUNS")
else
  mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('$design'))['bench']['plusargs']]")
fi

# Build with the simulation models of the kit cells
echo "building $top"
start=$(date +%s)
if ! ${BENCH_BUILD:-verilator} --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$out/obj" --top-module "$top" -o bench \
    tests/models/sg13g2_slgcp_1.v tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v $files \
    > "$out/logs/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/logs/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry, a few at a time
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  local log="$out/logs/$name.log"
  local begin
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" $args "+period_ns=$period" > "$log" 2>&1
  local seconds
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  if [ "$(grep -v '^- \|^$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "PASS %-20s %6.1f s  %s\n" "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf "FAIL %-20s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
  fi
}
export -f run_one
export out period

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I {} bash -c 'run_one "$@"' _ {} | tee "$out/logs/summary.txt"
passed=$(grep -c '^PASS' "$out/logs/summary.txt")
failed=$(( ${#runs[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
