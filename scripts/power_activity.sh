#!/bin/sh
set -u

RUN=${1:-}
if [ "$RUN" != workload ] && [ "$RUN" != idle ]; then
  echo "usage: power_activity.sh workload|idle" >&2
  exit 2
fi
if [ -z "${SIMULATE:-}" ] || [ -z "${SIMULATE_SAIF:-}" ] || [ -z "${SIMULATE_SAIF_FROM:-}" ]; then
  echo "power_activity: SIMULATE, SIMULATE_SAIF and SIMULATE_SAIF_FROM must come from tools/tools.mk" >&2
  exit 2
fi
FLOW=${FLOW_DIR:-build/ftm/flow}
OUT=${POWER_DIR:-$FLOW/power}
NETLIST=${POWER_NETLIST:-$FLOW/final.v}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$OUT"
rm -f "$OUT/$RUN.saif"

# CELL MODELS
# The kit models its RVT cells alone, so each of the LVT and SLVT flavours gets a copy
# under its own names, with its own names for the primitives.
for vt in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/altos_/altos_${vt}_/g" \
    "$CELLS"/asap7sc7p5t_AO_RVT_*.v "$CELLS"/asap7sc7p5t_INVBUF_RVT_*.v "$CELLS"/asap7sc7p5t_OA_RVT_*.v \
    "$CELLS"/asap7sc7p5t_SEQ_RVT_*.v "$CELLS"/asap7sc7p5t_SIMPLE_RVT_*.v > "$OUT/cells_$vt.v" || exit 2
done

# BENCH
if [ "$RUN" = workload ]; then
  TOP=ftm_tb
  PLUSARGS=+test=workload
  PASSED="^BENCH PASS"
else
  TOP=ftm_idle_tb
  PLUSARGS=
  PASSED="^IDLE PASS"
fi
printf '%s\n' rtl/ftm_pkg.sv "$OUT/cells_L.v" "$OUT/cells_SL.v" tb/models/fakeram_256x128.sv \
  tb/models/fakeram7_64x256.sv "$NETLIST" tb/$TOP.sv > "$OUT/$RUN.f"

# IDLE WINDOW
# The idle run counts from the edge at which the bench declares the block idle, which a
# first run without activity finds.
FROM=0
if [ "$RUN" = idle ]; then
  $SIMULATE -f "$OUT/$RUN.f" --top $TOP +nospecify $PLUSARGS > "$OUT/idle_window.log" 2>&1
  FROM=$(sed -n 's/^idle_start_ns=\([0-9.]*\)$/\1/p' "$OUT/idle_window.log" | awk '{printf "%d", $1 * 1000 + 0.5}')
  if ! grep -q "$PASSED" "$OUT/idle_window.log" || [ -z "$FROM" ]; then
    echo "power_activity: the idle bench gave no idle window, see $OUT/idle_window.log" >&2
    exit 1
  fi
fi

# RUN
$SIMULATE -f "$OUT/$RUN.f" --top $TOP +nospecify $PLUSARGS $SIMULATE_SAIF_FROM $FROM \
  $SIMULATE_SAIF "$OUT/$RUN.saif" > "$OUT/$RUN.log" 2>&1
status=$?
grep -E "^(FIGURE|case|configuration|idle)" "$OUT/$RUN.log"
if [ "$status" -ne 0 ] || ! grep -q "$PASSED" "$OUT/$RUN.log" || [ ! -s "$OUT/$RUN.saif" ]; then
  rm -f "$OUT/$RUN.saif"
  echo "power_activity: the $RUN run failed, see $OUT/$RUN.log" >&2
  exit 1
fi
echo "power_activity: $OUT/$RUN.saif from $FROM ps"
