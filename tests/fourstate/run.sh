#!/bin/sh
# ============================================================================
# run.sh                 Four-state power-up simulation with Icarus
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${FOURSTATE_RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/fourstate}
BENCH=$ROOT/tests/fourstate/fourstate_bench.sv
CELLS="$ROOT/tb/asap7_cells.sv $ROOT/tb/fakeram_256x128.sv"

mkdir -p "$BUILD"
FILES=$(python3 -c "import json, sys; print(' '.join('$RTL/' + f[4:] for f in json.load(open('$ROOT/design.json'))['files']))")
status=0

# RTL as written
# Icarus warns on every constant select in an always_comb, so those lines
# are kept out of the summary.
if iverilog -g2012 -gsupported-assertions -o "$BUILD/rtl.vvp" -s fourstate_bench \
        $FILES $CELLS "$BENCH" > "$BUILD/rtl_build.log" 2>&1; then
    vvp -n "$BUILD/rtl.vvp" | tee "$BUILD/rtl_run.log" | sed 's/^FOURSTATE /FOURSTATE rtl: /'
    grep -q '^FOURSTATE PASS' "$BUILD/rtl_run.log" || status=1
else
    # Icarus stops at its first failed assertion, so each module is also
    # elaborated on its own to list every line it rejects.
    for module in $(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $FILES); do
        iverilog -g2012 -gsupported-assertions -o /dev/null -s "$module" $FILES $CELLS 2>&1
    done | grep -v 'constant selects in always_' | grep ': error: \|: assert: ' | sed "s|^$RTL/||" | sort -u -t: -k1,1 -k2,2n -k3 \
        | sed 's/^/FOURSTATE rtl: /'
    echo "FOURSTATE FAIL rtl: Icarus cannot compile the RTL"
    status=1
fi

# RTL as elaborated by the synthesis front end
# Processes become flops and multiplexers, so an unknown select gives an
# unknown result where the RTL if would take its else branch. This run is
# therefore more pessimistic than the RTL.
yosys -q -l "$BUILD/elaborate.log" \
    -p "read_slang $FILES $CELLS --top pmi; proc; bwmuxmap; write_verilog -noattr $BUILD/pmi_elaborated.v" \
    || { echo "FOURSTATE FAIL elaborated: front end"; exit 1; }
if iverilog -g2012 -o "$BUILD/elaborated.vvp" -s fourstate_bench \
        "$BUILD/pmi_elaborated.v" "$BENCH" > "$BUILD/elaborated_build.log" 2>&1; then
    vvp -n "$BUILD/elaborated.vvp" | tee "$BUILD/elaborated_run.log" | sed 's/^FOURSTATE /FOURSTATE elaborated: /'
    grep -q '^FOURSTATE PASS' "$BUILD/elaborated_run.log" || status=1
else
    tail -5 "$BUILD/elaborated_build.log"
    echo "FOURSTATE FAIL elaborated: Icarus cannot compile the elaborated RTL"
    status=1
fi

exit $status
