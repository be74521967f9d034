#!/usr/bin/env bash
# Build the clock gating testbench and run each entry of its run list
set -u
cd "$(dirname "$0")/../.."

design=${DESIGN:-designs/polecat_acq_175.json}
out=${OUT:-build/tb_gating}
jobs=${JOBS:-2}
runs_file=${RUNS:-tests/cases/bench_gating.runs}
mkdir -p "$out/logs"

# RTL of the design, from a patched copy under RTL_ROOT when it is given
root=${RTL_ROOT:+$RTL_ROOT/}
files=$(python3 -c "import json; print(' '.join('$root' + f for f in json.load(open('$design'))['files']))")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
mapfile -t runs < <(grep -v '^#\|^$' "$runs_file")

# The locked bench without its top, this bench, and the checks that reach inside the design
bench_files="model/acq_model_pkg.sv model/sample_history_pkg.sv model/trigger_model_pkg.sv
  model/sequence_model_pkg.sv model/record_model_pkg.sv tb/acq_tb_pkg.sv tb/acq_scoreboard_pkg.sv
  tb/acq_tb_if.sv tb/reg_driver.sv tb/acq_tests_pkg.sv tb/adc_driver.sv tb/readout_monitor.sv
  tb/trigger_monitor.sv tests/gating/gating_tests_pkg.sv tests/gating/polecat_acq_gating_tb.sv"
inner_checks="tb/slice_pin_checks.sv tb/snapshot_age_check.sv tests/gating/gating_inner_watch.sv"

# Leave the inner checks out with INNER=0, as the sign-off bench must
if [ "${INNER:-1}" = 0 ]; then
  inner_checks=""
fi

echo "building polecat_acq_gating_tb"
start=$(date +%s)
# shellcheck disable=SC2086
if ! ${BENCH_BUILD:-verilator} --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$out/obj" --top-module polecat_acq_gating_tb -o bench \
    tests/models/sg13g2_slgcp_1.v tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v $files $bench_files $inner_checks \
    > "$out/logs/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/logs/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry, judged by its last line as the sign-off bench is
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
    printf "PASS %-20s %6.1f s\n" "$name" "$seconds"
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
