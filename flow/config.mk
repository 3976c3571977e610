# ============================================================================
# config.mk              Synthesis settings for the ORFS front end
# ============================================================================

export DESIGN_NAME        = pmi
export PLATFORM           = asap7
export DESIGN_NICKNAME    = pmi

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv)) \
                            $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT carries the design. SLVT is loaded for repair only and kept out of
# synthesis by DONT_USE_CELLS on the command line. RVT holds the port
# driving cell of the limits and the clock gate.
export ASAP7_USE_VT       = LVT SLVT RVT
export CORNER             = WC

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map gives ripple chains of FAx1 that miss 941 ps.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_CLOCK_PERIOD_IN_PS  = 941

# Own synthesis script: the ORFS passes with technology mapping by ABC's
# Liberty script and a delay target (see flow/synth.tcl)
export SYNTH_SCRIPT       = $(PROJECT_ROOT)/flow/synth.tcl
