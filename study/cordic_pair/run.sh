#!/bin/sh
# ============================================================================
# run.sh                 Simulation, synthesis and timing, both widths
# ============================================================================

set -e
cd "$(dirname "$0")"
mkdir -p "${BUILD:-../../build/cordic_pair}"
build=$(cd "${BUILD:-../../build/cordic_pair}" && pwd)
mkdir -p "$build/tmp"
export TMPDIR="$build/tmp"
stages=${PER_STAGE:-4 3 2}

# RTL simulation
for per_stage in $stages; do
  for width in 16 14; do
    name=tb_${width}_p$per_stage
    iverilog -g2012 -P tb.WIDTH=$width -P tb.PER_STAGE=$per_stage -o "$build/$name.vvp" tb.sv cordic_pair.sv
    vvp -n "$build/$name.vvp" | tee "$build/$name.log"
    grep -q '^PASS$' "$build/$name.log"
  done
done

# Broken reference must fail
sed 's/theta = angle(sigma_theta);/theta = angle(sigma_theta ^ (1 << 10));/' tb.sv > "$build/tb_broken.sv"
if cmp -s tb.sv "$build/tb_broken.sv"; then echo 'reference not altered'; exit 1; fi
iverilog -g2012 -P tb.WIDTH=16 -o "$build/tb_broken.vvp" "$build/tb_broken.sv" cordic_pair.sv
vvp -n "$build/tb_broken.vvp" | tee "$build/tb_broken.log"
grep -q '^FAIL$' "$build/tb_broken.log"

# Synthesis and timing
# ABC leaves clock-to-Q and setup out of its delay, so 941 ps is also run
# with 820 ps as the mapping target
implement() {
  local run=$build/abc_$2/p$3
  mkdir -p "$run"
  WIDTH=$1 ABC_TARGET=$2 PER_STAGE=$3 BUILD=$run yosys -q -l "$run/synth_$1.log" -c synth.tcl > /dev/null
  WIDTH=$1 PERIOD=941 BUILD=$run sta -no_init -exit sta.tcl > "$run/sta_$1.log" 2>&1
}

summarize() {
  local run=$build/abc_$2/p$3
  local rotator=$(( ($1 + $3 - 1) / $3 ))
  local cells=$(awk '/ cells$/ { print $1; exit }' "$run/stat_$1.txt")
  local area=$(sed -n 's/.*Chip area for module .*: //p' "$run/stat_$1.txt")
  local flops=$(awk '/DFF/ { total += $1 } END { print total }' "$run/stat_$1.txt")
  local slack=$(awk '/worst slack max/ { print $4 }' "$run/sta_$1.log")
  printf '%5s %4s %9s %6s %7s %6s %9s %5s %7s\n' \
    "$1" "$2" "$3" "$rotator" "$(( 2 * rotator + 3 ))" "$cells" "$area" "$flops" "$slack"
}

# Four runs at a time
for per_stage in $stages; do
  jobs=
  for target in 941 820; do
    for width in 16 14; do
      implement $width $target $per_stage &
      jobs="$jobs $!"
    done
  done
  for job in $jobs; do
    wait $job
  done
done

{
  printf '%5s %4s %9s %6s %7s %6s %9s %5s %7s\n' \
    width abc per_stage stages latency cells area flops slack
  for per_stage in $stages; do
    for target in 941 820; do
      for width in 16 14; do
        summarize $width $target $per_stage
      done
    done
  done
} | tee "$build/summary.txt"
