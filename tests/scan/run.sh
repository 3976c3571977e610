#!/bin/sh
# ============================================================================
# run.sh                 Scan shift simulation of a placed netlist
# ============================================================================
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NETLIST=${SCAN_NETLIST:-$ROOT/build/pmi/6_final.v}
BUILD=${BUILD:-$ROOT/build/scan}
LIBERTY=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
THREADS=${THREADS:-4}

test -f "$NETLIST" || { echo "SCAN FAIL: missing $NETLIST"; exit 1; }
mkdir -p "$BUILD"

# Combinational and plain flop models from the TT Liberty of each VT
libraries=""
for vt in LVT SLVT RVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                 INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                 SEQ_${vt}_TT_nldm_220123.lib; do
        libraries="$libraries $LIBERTY/asap7sc7p5t_$group"
    done
done
yosys -q -l "$BUILD/models.log" \
    -p "read_liberty -ignore_miss_func $libraries; delete SDFH*; write_verilog -noattr $BUILD/liberty_cells.v"

# Own models of the scan flop, clock gate and SRAM
MODELS="$BUILD/liberty_cells.v $ROOT/tests/scan/scan_cells.sv $ROOT/tb/asap7_cells.sv $ROOT/tb/fakeram_256x128.sv"
python3 "$ROOT/tests/scan/prepare.py" "$NETLIST" "$BUILD/stub_cells.v" "$BUILD/scan_flops.txt" $MODELS

verilator --binary --timing -j "$THREADS" -O1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --top-module scan_bench -Mdir "$BUILD/obj" -o scan_bench \
    $MODELS "$BUILD/stub_cells.v" "$NETLIST" "$ROOT/tests/scan/scan_bench.sv" > "$BUILD/build.log" 2>&1 \
    || { tail -20 "$BUILD/build.log"; echo "SCAN FAIL: build"; exit 1; }

# Two drivers on a net only give a warning, and the simulation then takes
# one of them, so a netlist with any such net fails here.
if grep -q 'Warning-MULTIDRIVEN' "$BUILD/build.log"; then
    grep 'Warning-MULTIDRIVEN' "$BUILD/build.log" | sed 's/^.*Warning-MULTIDRIVEN: [^ ]* /SCAN FAIL: two drivers on /; s/ have multiple.*//' | sort -u
    echo "SCAN FAIL: netlist has nets with more than one driver"
    exit 1
fi

"$BUILD/obj/scan_bench" +verilator+rand+reset+2 +flops="$(cat "$BUILD/scan_flops.txt")" | tee "$BUILD/run.log"
grep -q '^SCAN PASS [0-9]* chains' "$BUILD/run.log"
