#!/usr/bin/env bash
# Four-state reset simulation of both levels with poppy
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/fourstate}
threads=${THREADS:-4}
source_root=${RTL_ROOT:-.}
tests_root=${TESTS_ROOT:-.}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Stop at once without the kit
if [ ! -d "$kit" ]; then
  echo "fourstate: FAIL  no kit at $kit (PDK_ROOT)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Kit models of the clock gate and the memory, which starts unknown
models=(-DFUNCTIONAL ${FOURSTATE_DEFINES:-} -nospecify
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
checks=("$tests_root/tests/fourstate/fourstate_pkg.sv" "$tests_root/tests/fourstate/known_watch.sv"
  "$tests_root/tests/fourstate/memory_watch.sv" "$tests_root/tests/fourstate/gate_watch.sv")

passed=0
failed=0
# FOURSTATE_FILES, when given, takes the place of the level's RTL (a netlist with its package)
for level in ${FOURSTATE_LEVELS:-acq_slice polecat_acq}; do
  log=$out/$level.log
  if [ -n "${FOURSTATE_FILES:-}" ]; then
    read -r -a files <<< "$FOURSTATE_FILES"
  else
    mapfile -t files < <(python3 -c "import json, sys; [print(sys.argv[2] + '/' + f) for f in json.load(open(sys.argv[1]))['files']]" \
      "designs/$level.json" "$source_root")
  fi

  # Run the level's testbench from an unknown state, four states throughout
  echo "fourstate: $level started"
  start=$(date +%s)
  timeout 600 poppy sim --threads "$threads" --build-threads "$threads" "${models[@]}" "${checks[@]}" \
    "${files[@]}" "$tests_root/tests/fourstate/${level}_fourstate_tb.sv" --top "${level}_fourstate_tb" \
    2>&1 | tee "$log" | grep --line-buffered '^fourstate: '
  status=${PIPESTATUS[0]}
  echo "fourstate: $level ended in $(( $(date +%s) - start )) s with exit code $status"

  # Count its results, and a run that stopped early or reported errors as one more failure
  passed=$(( passed + $(grep -c '^fourstate: pass ' "$log") ))
  failed=$(( failed + $(grep -c '^fourstate: FAIL ' "$log") ))
  if [ "$status" -ne 0 ] || ! grep -q "^fourstate: $level done" "$log"; then
    grep -m 10 -i 'error' "$log"
    echo "fourstate: FAIL  $level run ended with exit code $status (see $log)"
    failed=$(( failed + 1 ))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
