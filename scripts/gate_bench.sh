#!/bin/sh
set -u

if [ -z "${SIMULATE:-}" ]; then
  echo "gate_bench: SIMULATE must give the four-state simulator command, as tools/tools.mk does" >&2
  exit 2
fi
OUT=${GATE_BENCH_DIR:-build/ftm/gate_bench}
RTL_ROOT=${GATE_BENCH_RTL:-.}
mkdir -p "$OUT"

# FILE LIST
# The RTL comes from RTL_ROOT, which the bad-input run points at a damaged copy. The bench,
# its models and the cases always come from this checkout.
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' \
  "$RTL_ROOT" > "$OUT/files.f" || exit 2
printf '%s\n' tb/cells/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
  tb/ftm_gate_checks.sv tb/ftm_tb.sv >> "$OUT/files.f"

# RUNS
# The bench's own runs, each with the gate checks bound in. A run passes when it exits 0 and
# its last line is BENCH PASS.
if [ -n "${GATE_BENCH_RUNS:-}" ]; then
  runs=$GATE_BENCH_RUNS
else
  runs=$(python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))') || exit 2
fi
failed=0
count=0
for run in $runs; do
  name=$(echo "$run" | tr -c 'a-zA-Z0-9\n' '_')
  args=$(echo "$run" | tr ',' ' ')
  $SIMULATE -f "$OUT/files.f" --top ftm_tb $args > "$OUT/$name.log" 2>&1
  status=$?
  count=$((count + 1))
  if [ "$status" -ne 0 ] || [ "$(tail -1 "$OUT/$name.log")" != "BENCH PASS" ]; then
    echo "gate_bench: $args failed"
    grep -m 3 -E "Error|error|FAIL" "$OUT/$name.log"
    failed=$((failed + 1))
  fi
done

if [ "$count" -eq 0 ]; then
  echo "gate_bench: no runs found" >&2
  exit 2
fi
if [ "$failed" -ne 0 ]; then
  echo "gate_bench: $failed of $count runs failed"
  exit 1
fi
echo "gate_bench: $count runs passed with the clock gate checks"
