#!/bin/sh
# ============================================================================
# run.sh                 Build and run the hop and running-sum benches
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${HOPS_RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/hops}
SEED=${HOPS_SEED:-1}
HERE=$ROOT/tests/hops
MODELS="$ROOT/tb/asap7_cells.sv $ROOT/tb/fakeram_256x128.sv"

for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "HOPS FAIL: $tool not found"; exit 1; }
done

mkdir -p "$BUILD"
FILES=$(python3 -c "import json; print(' '.join('$RTL/' + f[4:] for f in json.load(open('$ROOT/design.json'))['files']))") \
    || { echo "HOPS FAIL: no design file list"; exit 1; }

# Build
# The C++ of the whole block is compiled without optimization, which saves
# about a third of the build and costs a few seconds of run time.
build() {
    top=$1
    shift
    rm -rf "$BUILD/$top"
    verilator --binary --timing -j 3 -O2 --timescale 1ps/1ps \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module "$top" -Mdir "$BUILD/$top" -o "$top" "$@" \
        > "$BUILD/$top.build.log" 2>&1 \
        || { tail -20 "$BUILD/$top.build.log"; echo "HOPS FAIL: build of $top"; return 1; }
}

status=0
build hops_bench $FILES $MODELS "$HERE/hops_bench.sv" || status=1
build accumulator_bench "$RTL/pmi_pkg.sv" "$RTL/clock_gate.sv" "$RTL/sram_256x128.sv" \
    "$RTL/accumulator.sv" $MODELS "$HERE/accumulator_bench.sv" || status=1

# Run
for top in hops_bench accumulator_bench; do
    if [ -x "$BUILD/$top/$top" ]; then
        "$BUILD/$top/$top" +seed="$SEED" > "$BUILD/$top.log" 2>&1 \
            || { echo "HOPS FAIL: $top exit code $?"; status=1; }
        grep '^HOPS' "$BUILD/$top.log"
    fi
done

cat "$BUILD"/hops_bench.log "$BUILD"/accumulator_bench.log > "$BUILD/run.log" 2> /dev/null
for line in 'chain: .* cycles, PASS$' 'ring: .* cycles, PASS$' 'ring write: .*, PASS$' \
            'sums: .*, PASS$' 'top: PASS$' 'accumulator: .*, PASS$'; do
    grep -q "^HOPS $line" "$BUILD/run.log" || { echo "HOPS FAIL: no passing line '$line'"; status=1; }
done

if [ $status -eq 0 ]; then echo "HOPS PASS"; else echo "HOPS FAIL"; fi
exit $status
