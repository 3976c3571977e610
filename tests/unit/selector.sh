#!/bin/sh
# ============================================================================
# selector.sh            Build and run the selector unit bench
# ============================================================================
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/selector}

mkdir -p "$BUILD"
verilator --binary --timing --assert --x-initial unique -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module tb_selector -Mdir "$BUILD/obj" -o tb_selector \
  "$ROOT/rtl/pmi_pkg.sv" \
  "$ROOT/rtl/clock_gate.sv" \
  "$ROOT/rtl/sram_256x128.sv" \
  "$ROOT/rtl/selector.sv" \
  "$ROOT/tb/asap7_cells.sv" \
  "$ROOT/tb/fakeram_256x128.sv" \
  "$ROOT/tests/unit/tb_selector.sv" > "$BUILD/build.log" 2>&1 || {
  tail -30 "$BUILD/build.log"
  exit 2
}

# One run per power-up value, because a fired assertion ends the run
failed=""
for value in 0 95 96 100 127; do
  log=$BUILD/power_up$value.log
  result=0
  "$BUILD/obj/tb_selector" +power_up="$value" +verilator+rand+reset+2 +verilator+seed+"$((value + 1))" \
    > "$log" 2>&1 || result=$?
  grep -v "^- " "$log" || true
  if [ "$result" -ne 0 ] || ! grep -q "^selector     PASS" "$log"; then
    failed="$failed $value"
  fi
done

if [ -n "$failed" ]; then
  echo "selector     FAIL for best_index_q at power-up:$failed"
  exit 1
fi
echo "selector     PASS"
