#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail
level=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")

# Stage the inputs one folder below the real working folder, since eqcheck refuses links
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"

# Take removed ports off the netlist's top module too, keeping them as inner wires
if [ -n "${EQUIV_REMOVE_PORTS:-}" ]; then
  python3 - "$work/in/netlist.v" "$level" $EQUIV_REMOVE_PORTS <<'PY'
import re, sys
path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
start = re.search(rf"^module {re.escape(top)}\b", text, re.M).start()
end = text.index("endmodule", start)
body = text[start:end]
for port in ports:
    body, header = re.subn(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|\))", lambda m: m[1] if m[1] == "(" else "", body, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if not header or not declared:
        sys.exit(f"equivalence: port {port} not found in {top}")
body = re.sub(r"\(\s*,", "(", body, count=1)
open(path, "w").write(text[:start] + body + text[end:])
PY
fi
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
fi
echo "equivalence: $level, $(basename "$netlist") in $work"

# Write the reference from the RTL, with boxes and scan outputs as the netlist has them
ref_args=(--top "$level" --threads "${THREADS:-4}" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in $EQUIV_LIBS; do ref_args+=(--lib "$lib"); done
for box in ${EQUIV_BLACKBOXES:-}; do ref_args+=(--blackbox "$box"); done
for dir in ${RTL_INCLUDE:-}; do ref_args+=(-I "$dir"); done
for port in ${EQUIV_REMOVE_PORTS:-}; do ref_args+=(--remove-port "$port"); done
gatesyn ref "${ref_args[@]}" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Keep golden_x free, so the netlist has to agree with every value that an x of the reference
# could hold. Print the findings that name an open value, since a failed proof may start there.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  echo "equivalence: the reference leaves values open, and the proof must hold for each of them:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
  grep -E '^Warning: \[SV-276\]' "$work/ref.log" | sed 's/^/  /' || true
fi

# Hold the design's resets, as its description names them, for the routed netlist's proof
if [ -n "${EQUIV_REMOVE_PORTS:-}" ] && [ -f "designs/$level.json" ]; then
  EQUIV_RESET=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
resets = [design.get("reset")] + list(design.get("more_resets") or [])
print(", ".join("%s: %d" % (r["port"], 0 if r["active"] == "low" else 1) for r in resets if r))
' "designs/$level.json")
fi

# Write the job
quoted() { local out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "[$out]"; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $EQUIV_CLOCKS)"
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    pairs=""
    for pair in $EQUIV_CONSTANTS; do pairs+="${pairs:+, }${pair%%=*}: ${pair#*=}"; done
    echo "constants: {$pairs}"
  fi
  if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  if [ -n "${EQUIV_RESET:-}" ]; then
    echo "reset: {$EQUIV_RESET}"
    echo "reset_cycles: ${EQUIV_RESET_CYCLES:-8}"
  fi
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run the proof; only exit 0 is a pass
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "equivalence: $level PASS" ;;
  1) echo "equivalence: $level FAIL, not equivalent" ;;
  2) echo "equivalence: $level FAIL, no answer" ;;
  *) echo "equivalence: $level FAIL, eqcheck exit $status" ;;
esac
exit $status
