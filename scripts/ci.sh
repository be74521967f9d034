#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
passed=0
failed=0
failures=()

# Run one step and count its result
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start
  start=$(date +%s)
  if "$@"; then
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
    passed=$(( passed + 1 ))
  else
    echo "ci: $name FAILED after $(( $(date +%s) - start )) s"
    failed=$(( failed + 1 ))
    failures+=("$name")
  fi
}

# Judge a sign-off run by its verdict line
signoff_step() {
  local level=$1
  local out=$2
  shift 2
  signoff run "signoff/$level.toml" "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|^figures:" "$out.log"
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$out.log"
}

# Start one step in the background, with its output and result in files of its own
start_step() {
  local name=$1
  shift
  local log="build/ci/step_${name// /_}.log"
  echo "ci: $name: $* (side by side)"
  (
    start=$(date +%s)
    "$@" > "$log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$log.result"
  ) &
}

# Wait for the background steps, then print and count each one as step does
finish_steps() {
  wait
  local name
  for name in "$@"; do
    local log="build/ci/step_${name// /_}.log"
    cat "$log"
    local status=1
    local seconds=0
    if [ -f "$log.result" ]; then
      read -r status seconds < "$log.result"
    fi
    if [ "$status" -eq 0 ]; then
      echo "ci: $name passed in $seconds s"
      passed=$(( passed + 1 ))
    else
      echo "ci: $name FAILED after $seconds s"
      failed=$(( failed + 1 ))
      failures+=("$name")
    fi
  done
}

# Prove a netlist, and fail unless the proof ends PASS
proof_step() {
  local level=$1
  local target=$2
  local log="build/ci/${target}_$level.log"
  make --no-print-directory THREADS="$threads" EQUIV_LEVEL="$level" EQUIV_WALL_S="${EQUIV_WALL_S:-900}" "$target" > "$log" 2>&1
  local status=$?
  tail -3 "$log"
  [ "$status" -eq 0 ] && grep -q "^equivalence: $level PASS" "$log"
}

mkdir -p build/ci

# Flow at full size through routing and the layout merge
step "flow" make --no-print-directory THREADS="$threads" gds
step "flow results" python3 scripts/check_flow.py acq_slice polecat_acq
step "floorplan check" make --no-print-directory THREADS="$threads" check-floorplan
step "equivalence, routed slice" proof_step acq_slice equivalence-final
step "equivalence, synthesized top" proof_step polecat_acq equivalence
step "equivalence, routed top" proof_step polecat_acq equivalence-final
step "four-state reset" make --no-print-directory THREADS="$threads" fourstate
step "scan shift" make --no-print-directory THREADS="$threads" SCAN_NETLIST=6_final scan-sim
step "bench with bound checks, fault run and clock gating bench" make --no-print-directory THREADS="$threads" bench
step "clock gating bench on its faults" make --no-print-directory THREADS="$threads" bench-gating-faults
step "output stage proof and its faults" make --no-print-directory proof-output proof-output-faults
step "power breakdown on its cases" make --no-print-directory power-cases

# Constraints and taps on the placed levels, at both grades, side by side. An early run reads
# only the rows of signoff/pending keyed early/, which list the top's two open shift-mode items.
early_steps=()
for level in acq_slice polecat_acq; do
  for name in "$level" "${level}_175"; do
    start_step "early $name" signoff_step "$name" "build/ci/early_$name" --early "build/$level/3_place.def"
    early_steps+=("early $name")
  done
done
finish_steps "${early_steps[@]}"

# Lock, design, bench, coverage and mutants at each level, at the fast grade whose constraints
# build the layouts, both levels side by side; make signoff runs both grades in full
function_steps=()
for name in acq_slice_175 polecat_acq_175; do
  start_step "function $name" signoff_step "$name" "build/ci/function_$name" --only lock,design,bench,coverage,mutants
  function_steps+=("function $name")
done
finish_steps "${function_steps[@]}"

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
