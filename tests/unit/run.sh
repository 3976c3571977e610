#!/bin/sh
# ============================================================================
# run.sh                 Build and run the datapath and selector benches
# ============================================================================
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit}

python3 "$ROOT/tests/unit/make_vectors.py" "$BUILD" "$@"

verilator --binary --timing -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module datapath_bench -Mdir "$BUILD/obj" -o datapath_bench \
  "$ROOT/rtl/pmi_pkg.sv" \
  "$ROOT/rtl/log2_table.sv" \
  "$ROOT/rtl/seed_table.sv" \
  "$ROOT/rtl/carry_save_pair.sv" \
  "$ROOT/rtl/carry_save_sum.sv" \
  "$ROOT/rtl/slice_product.sv" \
  "$ROOT/rtl/covariance_unit.sv" \
  "$ROOT/rtl/lane_gram.sv" \
  "$ROOT/rtl/lane_normalize.sv" \
  "$ROOT/rtl/lane_product.sv" \
  "$ROOT/rtl/lane_scale_control.sv" \
  "$ROOT/rtl/lane_eliminate.sv" \
  "$ROOT/rtl/lane_backend.sv" \
  "$ROOT/rtl/hypothesis_lane.sv" \
  "$ROOT/tests/unit/datapath_bench.sv" > "$BUILD/build.log"

"$BUILD/obj/datapath_bench" +vectors="$BUILD" $(cat "$BUILD/counts.txt") | tee "$BUILD/run.log"
status=0
grep -q '^PASS' "$BUILD/run.log" || status=1

BUILD="$BUILD/selector" "$ROOT/tests/unit/selector.sh" || status=1
exit $status
