#!/bin/sh
# ============================================================================
# run.sh                 Simulation, synthesis and timing, both widths
# ============================================================================

set -e
cd "$(dirname "$0")"
build=${BUILD:-../../build/givens_pair}
mkdir -p $build

# RTL simulation
for width in 16 14; do
  iverilog -g2012 -P tb.WIDTH=$width -o $build/tb_$width.vvp tb.sv givens_pair.sv
  vvp -n $build/tb_$width.vvp | tee $build/tb_$width.log
  grep -q '^PASS$' $build/tb_$width.log
done

# Broken reference must fail
sed 's/cc \* br - (sr \* tr - si \* ti)/cc * br + (sr * tr - si * ti)/' tb.sv > $build/tb_broken.sv
if cmp -s tb.sv $build/tb_broken.sv; then echo 'reference not altered'; exit 1; fi
iverilog -g2012 -P tb.WIDTH=16 -o $build/tb_broken.vvp $build/tb_broken.sv givens_pair.sv
vvp -n $build/tb_broken.vvp | tee $build/tb_broken.log
grep -q '^FAIL$' $build/tb_broken.log

# Synthesis and timing
# ABC leaves clock-to-Q and setup out of its delay, so 941 ps is also run
# with 820 ps as the mapping target
for target in 941 820; do
  for width in 16 14; do
    abc=$build/abc_$target
    mkdir -p $abc
    WIDTH=$width ABC_TARGET=$target BUILD=$abc yosys -q -l $abc/synth_$width.log -c synth.tcl
    WIDTH=$width PERIOD=941 BUILD=$abc sta -no_init -exit sta.tcl > $abc/sta_$width.log 2>&1
    echo "abc $target width $width: $(grep 'Chip area' $abc/stat_$width.txt)," \
      "$(grep 'worst slack max' $abc/sta_$width.log)"
  done
done
