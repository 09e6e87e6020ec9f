#!/bin/sh
set -u

if [ $# -ne 1 ]; then
  echo "usage: activity.sh OUT_DIR" >&2
  exit 2
fi
OUT=$1
BUILD=$OUT/build
JOBS=${JOBS:-8}
mkdir -p "$BUILD"

# FILE LIST
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$BUILD/files.f" || exit 2
printf '%s\n' tb/cells/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
  tb/ftm_dump.sv >> "$BUILD/files.f"

# TRACED BENCHES
# The macro models stay out of the trace, since their arrays would add a line for every write.
printf '%s\n' '`verilator_config' 'tracing_off -file "tb/models/*"' > "$BUILD/trace.vlt"
for top in ftm_tb ftm_idle_tb; do
  echo "bind $top ftm_dump u_dump ();" > "$BUILD/bind_$top.sv"
  verilator --binary --timing --trace --trace-max-width 0 --trace-max-array 256 -j "$JOBS" \
    --top-module $top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Mdir "$BUILD/$top" -o $top \
    "$BUILD/trace.vlt" -f "$BUILD/files.f" tb/$top.sv "$BUILD/bind_$top.sv" > "$BUILD/$top.log" 2>&1
  if [ ! -x "$BUILD/$top/$top" ]; then
    tail -20 "$BUILD/$top.log"
    echo "activity: $top does not build, see $BUILD/$top.log" >&2
    exit 2
  fi
done

# RUNS
rm -f "$OUT/workload.vcd" "$OUT/idle.vcd"
"$BUILD/ftm_tb/ftm_tb" +test=workload +dump="$OUT/workload.vcd" > "$OUT/workload.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "^BENCH PASS" "$OUT/workload.log"; then
  echo "activity: the workload run failed, see $OUT/workload.log" >&2
  exit 1
fi
"$BUILD/ftm_idle_tb/ftm_idle_tb" +dump="$OUT/idle.vcd" > "$OUT/idle.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "^IDLE PASS" "$OUT/idle.log"; then
  echo "activity: the idle run failed, see $OUT/idle.log" >&2
  exit 1
fi

# TABLES
# With a synthesized netlist at hand, the tables also give the flops that synthesis keeps.
NETLIST=${NETLIST:-build/ftm/synth/ftm.v}
set -- --workload "$OUT/workload.vcd" --idle "$OUT/idle.vcd" --idle-log "$OUT/idle.log" --out "$OUT"
if [ -f "$NETLIST" ]; then
  set -- "$@" --netlist "$NETLIST"
fi
python3 scripts/activity.py "$@"
