#!/usr/bin/env bash
# Assertion fault runs
set -u
cd "$(dirname "$0")/.."

list=${FAULTS:-tests/cases/assertion_faults.txt}
out=${OUT:-build/assertion_faults}
design=${DESIGN:-designs/polecat_acq.json}
mkdir -p "$out"
passed=0
failed=0

# Read the list: patch name, runs separated by semicolons, then the message
names=()
declare -A runs_of message_of
while read -r name runs message; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ -z "$message" ] || [ ! -f "tests/cases/$name.patch" ]; then
    echo "FAIL $name: no message or no patch tests/cases/$name.patch"
    failed=$(( failed + 1 ))
    continue
  fi
  names+=("$name")
  runs_of[$name]=$runs
  message_of[$name]=$message
done < "$list"

# Build one copy of the RTL and run the given runs on it
run_copy() {
  local copy=$1
  local runs=$2
  tr ';' '\n' <<< "$runs" > "$copy/runs"
  files=$(python3 -c "import json; print(' '.join('$copy/' + f for f in json.load(open('$design'))['files']))")
  RTL_FILES="$files" RUNS="$copy/runs" OUT="$copy/tb" DESIGN="$design" bash tests/run_bench.sh > "$copy/bench.log" 2>&1
  sed 's/^/  /' "$copy/bench.log" | grep -v '^  note:'
}

# Count the runs of a copy whose log shows an assertion's message
runs_showing() {
  local copy=$1
  local text=$2
  grep -l -F "$text" "$copy"/tb/logs/*.log 2>/dev/null | xargs -r grep -l "Assertion failed" | wc -l
}

# Run every listed run on the RTL as it is, where no message may appear
all_runs=$(for name in "${names[@]}"; do tr ';' '\n' <<< "${runs_of[$name]}"; done | sort -u | paste -sd ';' -)
copy="$out/clean"
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/"
echo "control clean: the RTL with no patch"
run_copy "$copy" "$all_runs"
clean_ok=1
grep -q '^[1-9][0-9]* passed, 0 failed$' "$copy/bench.log" || clean_ok=0
for name in "${names[@]}"; do
  if [ "$(runs_showing "$copy" "${message_of[$name]}")" -ne 0 ]; then
    echo "  the clean RTL shows the message of $name"
    clean_ok=0
  fi
done
if [ "$clean_ok" = 1 ]; then
  echo "PASS clean: every run passes and no assertion fires"
  passed=$(( passed + 1 ))
else
  echo "FAIL clean: see $copy/bench.log"
  failed=$(( failed + 1 ))
fi

# Apply each patch to its own copy and require its message in every listed run
for name in "${names[@]}"; do
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -s -F 0 -d "$copy" -p1 < "tests/cases/$name.patch"; then
    echo "FAIL $name: the patch does not apply"
    failed=$(( failed + 1 ))
    continue
  fi
  echo "fault $name: $(grep -m 1 '^#' "tests/cases/$name.patch" | sed 's/^# *//')"
  run_copy "$copy" "${runs_of[$name]}"
  expected=$(tr ';' '\n' <<< "${runs_of[$name]}" | grep -c .)
  showing=$(runs_showing "$copy" "${message_of[$name]}")
  first=$(grep -h -m 1 "Assertion failed" "$copy"/tb/logs/*.log 2>/dev/null | head -1)
  if grep -q "^build failed" "$copy/bench.log"; then
    echo "FAIL $name: the patched copy does not build, see $copy/tb/logs/build.log"
    failed=$(( failed + 1 ))
  elif [ "$showing" -eq "$expected" ]; then
    echo "PASS $name: \"${message_of[$name]}\" in $showing of $expected runs"
    passed=$(( passed + 1 ))
  else
    echo "FAIL $name: \"${message_of[$name]}\" in $showing of $expected runs, first assertion: ${first:-none}"
    failed=$(( failed + 1 ))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
