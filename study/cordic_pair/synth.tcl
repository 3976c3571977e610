# ============================================================================
# synth.tcl              Mapping of cordic_pair to ASAP7 at SS
# ============================================================================

yosys -import

set width  $::env(WIDTH)
set target $::env(ABC_TARGET)
set stage  $::env(PER_STAGE)
set build  $::env(BUILD)
set libdir /opt/orfs/flow/platforms/asap7/lib/NLDM

# Libraries
set combinational {}
set sequential {}
foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend combinational $libdir/asap7sc7p5t_[format $group $vt].lib.gz
  }
  lappend sequential $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set libraries [concat $combinational $sequential]

set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach file $libraries {
  lappend liberty -liberty $file
}

# Elaboration
foreach file $libraries {
  read_liberty -lib $file
}
read_slang -G WIDTH=$width -G PER_STAGE=$stage --top cordic_pair cordic_pair.sv
hierarchy -check -top cordic_pair

# Generic synthesis
synth -top cordic_pair -flatten -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flops, steered off the x4 non-inverting cells dfflibmap prefers
dfflibmap {*}$liberty {*}$dont_use -dont_use DFFHQx4* -dont_use DFFLQx4*
opt

# Logic, with the platform's driver cell and pin load for timing
set constraints [open $build/abc_$width.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

abc -D $target -constr $build/abc_$width.constr {*}$liberty {*}$dont_use
opt_clean -purge

# Constants and netlist cleanup
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

# Reports
tee -o $build/stat_$width.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/netlist_$width.v
