#!/usr/bin/env bash
# ============================================================================
# run.sh                 Build and run the periphery unit benches
# ============================================================================
#
# Usage: run.sh [--planted]
# With --planted, each bug in the list below is put into a copy of the RTL
# and the bench must fail on it.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/periphery}
seeds="1 2 3"

rtl_files=(pmi_pkg synchronizer reset_synchronizer clock_gate sram_256x128
           config_crossing status_crossing register_file ring_stop report_link
           estimate_buffer)
tb_files=(tb/asap7_cells.sv tb/fakeram_256x128.sv)
bench_files=(tb_report_link tb_ring tb_crossings tb_cells tb_estimate_ready tb_periphery)

# ----------------------------------------------------------------------------
# Lint of the RTL, one module at a time
# ----------------------------------------------------------------------------

lint() {
  local log=$build/lint.log
  mkdir -p "$build"
  : > "$log"
  for name in "${rtl_files[@]:1}"; do
    local files=("$root/rtl/pmi_pkg.sv" "$root/rtl/$name.sv")
    [ "$name" = synchronizer ] || files+=(-v "$root/rtl/synchronizer.sv")
    [ "$name" = estimate_buffer ] && files+=(-v "$root/rtl/sram_256x128.sv")
    for model in "${tb_files[@]}"; do
      files+=(-v "$root/$model")
    done
    verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$name" "${files[@]}" >> "$log" 2>&1 || {
      cat "$log"
      return 1
    }
  done
}

# ----------------------------------------------------------------------------
# Build and run one copy of the sources
# ----------------------------------------------------------------------------

build_and_run() {
  local source=$1
  local work=$2
  local verbose=$3
  local sources=()
  for name in "${rtl_files[@]}"; do
    sources+=("$source/rtl/$name.sv")
  done
  for name in "${tb_files[@]}"; do
    sources+=("$source/$name")
  done
  for name in "${bench_files[@]}"; do
    sources+=("$here/$name.sv")
  done

  rm -rf "$work"
  mkdir -p "$work"
  verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-WIDTH -Wno-ZERODLY \
    --Mdir "$work/obj" --top-module tb_periphery -o tb_periphery "${sources[@]}" \
    > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    return 2
  }

  local status=0
  for seed in $seeds; do
    if ! "$work/obj/tb_periphery" +seed="$seed" > "$work/seed$seed.log" 2>&1 ||
       ! grep -q "periphery    PASS" "$work/seed$seed.log"; then
      status=1
    fi
    if [ "$verbose" = yes ]; then
      grep -v "^- \|^crossings    clocks" "$work/seed$seed.log"
    fi
  done
  return $status
}

# ----------------------------------------------------------------------------
# Planted bugs
# ----------------------------------------------------------------------------

planted=(
  "rtl/report_link.sv#s/CAPACITY = 3/CAPACITY = 4/#link holds four reports"
  "rtl/report_link.sv#s/assign in_ready = ready;/assign in_ready = ready \&\& rst_n;/#rpt_in_ready gated by the reset"
  "rtl/report_link.sv#s/if (!ready_rst_n || !rst_n)/if (!rst_n)/#rpt_in_ready cleared by the domain reset only"
  "rtl/report_link.sv#s/if (!ready_rst_n || !rst_n)/if (!ready_rst_n)/#rpt_in_ready released with the early reset"
  "rtl/report_link.sv#s/last_own <= take_own/last_own <= 1'b1/#forwarded reports always win"
  "rtl/estimate_buffer.sv#s/assign est_ready = ready_q;/assign est_ready = ready_q \& rst_n;/#est_ready gated by the reset"
  "rtl/estimate_buffer.sv#s/if (!ready_rst_n || !rst_n)/if (!rst_n)/#est_ready cleared by the domain reset only"
  "rtl/estimate_buffer.sv#s/ready_q <= !closed_next\[fill_bank_next\];/ready_q <= 1'b1;/#est_ready ignores full banks"
  "rtl/ring_stop.sv#s/sample_hop - 3'd1/sample_hop/#hop not decremented"
  "rtl/ring_stop.sv#s/{KIND_RESPONSE, 3'd0, 3'd0/{KIND_RESPONSE, 3'd0, access_data[42:40]/#spare kept in responses"
  "rtl/register_file.sv#s/subband_first: 5'd8/subband_first: 5'd4/#wrong SUBBAND reset value"
  "rtl/register_file.sv#s/ADDR_NOISE: staged.noise/ADDR_STATUS1: staged.noise/#write to a read-only address"
  "rtl/register_file.sv#s/assign config_live = active;/assign config_live = staged;/#configuration not staged"
  "rtl/register_file.sv#s/else if (write \&\& address == ADDR_COMMIT)/else if (write)/#every write commits"
  "rtl/register_file.sv#s/read_data = {8'd0, staged.noise}/read_data = {8'd0, active.noise}/#NOISE reads the active value"
  "rtl/register_file.sv#s/      active <= CONFIG_RESET;/      active <= active;/#active set kept through a reset"
  "rtl/register_file.sv#s/ADDR_ID:      read_data = ID_VALUE;/ADDR_ID: read_data = ID_VALUE; ADDR_COMMIT: read_data = 32'd1;/#COMMIT reads as 1"
  "rtl/config_crossing.sv#s/ \&\& quiet_count == 6'(SETTLE_CYCLES);/;/#no settling after a reset"
  "rtl/status_crossing.sv#s/acknowledge <= request_ring;/acknowledge <= request_ring | acknowledge;/#status acknowledge never falls"
  "rtl/synchronizer.sv#s/q     <= stage;/q     <= d;/#single-flop synchronizer"
  "rtl/sram_256x128.sv#s/.addr_in (addr)/.addr_in ({addr[7:1], 1'b0})/#SRAM address bit 0 lost"
  "tb/fakeram_256x128.sv#s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | memory[addr_in];/#SRAM model ORs on write"
  "tb/asap7_cells.sv#s/assign GCLK = CLK \& enable_latched;/assign GCLK = CLK \& (ENA | SE);/#clock gate without its latch"
  "rtl/clock_gate.sv#s/.SE   (test_mode)/.SE   (1'b0)/#clock gate closed in test mode"
  "rtl/reset_synchronizer.sv#s/rst_out_n   = test_mode ? rst_in_n : stage\[2\]/rst_out_n   = stage[2]/#reset synchronizer not bypassed"
  "rtl/reset_synchronizer.sv#s/always_ff @(posedge clk) begin/always_ff @(posedge clk or negedge rst_in_n) begin if (!rst_in_n) stage <= '0; else/#reset asserted asynchronously"
  "rtl/reset_synchronizer.sv#s/rst_early_n = test_mode ? rst_in_n : stage\[1\]/rst_early_n = test_mode ? rst_in_n : stage[2]/#early reset from the last stage"
  "rtl/reset_synchronizer.sv#s/stage <= {stage\[1:0\], rst_in_n};/stage <= {stage[0], rst_in_n, rst_in_n};/#domain reset after two stages"
)

if [ "${1:-}" = "--planted" ]; then
  seeds="1"
  survivors=0
  for entry in "${planted[@]}"; do
    IFS='#' read -r file expression label <<< "$entry"
    copy=$build/planted/source
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$root/tb" "$copy/"
    sed -i "$expression" "$copy/$file"
    if cmp -s "$root/$file" "$copy/$file"; then
      echo "planted: '$label' did not apply to $file"
      survivors=$((survivors + 1))
      continue
    fi
    result=0
    build_and_run "$copy" "$build/planted/work" no > /dev/null || result=$?
    if [ "$result" -eq 1 ]; then
      reason=$(grep -h -m1 "FAIL\|TIMEOUT" "$build/planted/work"/seed*.log | head -1 || true)
      echo "planted: '$label' caught: $reason"
    else
      echo "planted: '$label' NOT caught (exit $result)"
      survivors=$((survivors + 1))
    fi
  done
  if [ "$survivors" -ne 0 ]; then
    echo "planted: $survivors bugs not caught"
    exit 1
  fi
  echo "planted: all caught"
  exit 0
fi

lint
build_and_run "$root" "$build/work" yes
