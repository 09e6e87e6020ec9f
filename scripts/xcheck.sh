#!/bin/sh
set -u

if [ -z "${SIMULATE:-}" ]; then
  echo "xcheck: SIMULATE must give the four-state simulator command, as tools/tools.mk does" >&2
  exit 2
fi
OUT=${XCHECK_DIR:-build/ftm/xcheck}
mkdir -p "$OUT"

# FILE LIST
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$OUT/files.f" || exit 2
printf '%s\n' tb/cells/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
  tb/ftm_xcheck_tb.sv >> "$OUT/files.f"

# CLEAN RUN
$SIMULATE -f "$OUT/files.f" --top ftm_xcheck_tb > "$OUT/clean.log" 2>&1
clean=$?
tail -2 "$OUT/clean.log"

# RUN WITH A MISSING RESET
# It must end in the bench's own failure, not in a build error.
$SIMULATE -f "$OUT/files.f" --top ftm_xcheck_tb +fault > "$OUT/fault.log" 2>&1
faulty=$?
grep "XCHECK" "$OUT/fault.log"

if [ "$clean" -ne 0 ] || ! grep -q "^XCHECK PASS" "$OUT/clean.log"; then
  echo "xcheck: unknown outputs after reset, see $OUT/clean.log"
  exit 1
fi
if [ "$faulty" -eq 0 ] || ! grep -q "^XCHECK FAIL" "$OUT/fault.log"; then
  echo "xcheck: the run with a missing reset did not fail as it should, see $OUT/fault.log"
  exit 1
fi
echo "xcheck: passed, and failed the run with a missing reset"
