#!/usr/bin/env bash
# Run the clock gating testbench on copies of the RTL with each patch of the fault list applied
set -u
cd "$(dirname "$0")/../.."

list=${FAULTS:-tests/cases/gating_faults.txt}
out=${OUT:-build/gating_faults}
mkdir -p "$out"
caught=0
missed=0

# Each line names a patch and the runs that must fail with it, or none for a control. The name
# clean stands for the RTL as it is, with no patch. A third word, inner, marks a fault that leaves
# the pins as they are, such as a clock gate left open. Only the inner checks can catch it, so the
# run without them must pass as a control does.
while read -r name expected scope; do
  case "$name" in ''|'#'*) continue ;; esac
  case "$scope" in
    ''|inner) ;;
    *) echo "FAIL $name: unknown scope $scope"; missed=$(( missed + 1 )); continue ;;
  esac
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if [ "$name" = clean ]; then
    echo "control clean: the RTL with no patch"
  elif ! patch -s -F 0 -d "$copy" -p1 < "tests/cases/$name.patch"; then
    echo "FAIL $name: the patch does not apply"
    missed=$(( missed + 1 ))
    continue
  else
    echo "fault $name: $(head -1 "tests/cases/$name.patch")"
  fi

  # Run with the inner checks and without them, as the sign-off bench runs
  for inner in 1 0; do
    label="$name"
    [ "$inner" = 0 ] && label="$name, pins only"
    log="$copy/run_inner_$inner.log"
    INNER=$inner OUT="$copy/tb_inner_$inner" RTL_ROOT="$copy" bash tests/gating/run.sh > "$log" 2>&1
    if grep -q "^build failed" "$log"; then
      echo "FAIL $label: the patched copy does not build, see $log"
      missed=$(( missed + 1 ))
      continue
    fi
    failing=$(grep '^FAIL' "$log" | awk '{print $2}' | sed 's/^test=//' | sort | paste -sd, -)
    grep '^FAIL' "$log" | sed 's/^/  /'

    # Compare the failing runs with those the list expects
    if [ "$expected" = "none" ]; then
      if [ -z "$failing" ] && grep -q '^[1-9][0-9]* passed, 0 failed$' "$log"; then
        echo "PASS $label: every run passes, as a control must"
        caught=$(( caught + 1 ))
      else
        echo "FAIL $label: the control fails ${failing:-to run}"
        missed=$(( missed + 1 ))
      fi
    elif [ "$inner" = 0 ] && [ "$scope" = inner ]; then
      if [ -z "$failing" ] && grep -q '^[1-9][0-9]* passed, 0 failed$' "$log"; then
        echo "PASS $label: every run passes, as the fault leaves the pins as they are"
        caught=$(( caught + 1 ))
      else
        echo "FAIL $label: the list marks the fault inner, but it fails ${failing:-to run}"
        missed=$(( missed + 1 ))
      fi
    else
      absent=""
      for run in ${expected//,/ }; do
        [[ ",$failing," == *",$run,"* ]] || absent="$absent $run"
      done
      if [ -n "$failing" ] && [ -z "$absent" ]; then
        echo "PASS $label: caught by $failing"
        caught=$(( caught + 1 ))
      else
        echo "FAIL $label: caught by ${failing:-no run}, expected$absent too"
        missed=$(( missed + 1 ))
      fi
    fi
  done
done < "$list"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
