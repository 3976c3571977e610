# ============================================================================
# pmi.toml               Sign-off configuration of the pmi block
# ============================================================================

include = "signoff/pmi.limits.toml"
design  = "design.json"

# Gate simulation of the final netlist (176,000 cells with the clock trees)
# runs the resets test in about 20 minutes, the time-out of one run, and two
# of its three random starts timed out in run X20. Every time-out is doubled.
patience = 2

# The build folder can be pointed at another run with -D build=FOLDER.
[vars]
build = "build/pmi"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs each write into the old word; this one overwrites.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis by the flow"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "outside resets, sampled for assertion and release by plain flops in each domain: a two-stage chain whose last stage gives the early reset of the ready flops and feeds a third flop for the domain reset"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the resets are static during shift"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_enable"]
reason = "test pins are held by the tester for a whole test"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge", "u_register_file.enable"]
reason = "four-phase request and acknowledge of the configuration snapshot and of the status transfer, and the enable bit, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.held"]
to     = ["u_config_crossing.snapshot"]
reason = "configuration words held in the ring domain from the synchronized request until the acknowledge falls; the core loads them on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_status_crossing.held"]
to     = ["u_status_crossing.status"]
reason = "status words held in the core domain while its request is up; the ring side loads them on the synchronized request"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "accumulator"
text   = ["total[16] ? 16'hFFFF"]
reason = "a subband sum adds at most 16 estimates of up to 4 layers of MI 255, 16,320 in all, and every flush and core reset clears the sums, so no input carries a 16-bit sum out"

[[coverage.exclude]]
module = "selector"
text   = ["? 11'h7FF : best_value_q[17:7]"]
reason = "best_value_q only loads a finished wideband sum, at most 137 estimates of up to 4 layers of MI 255 (139,740), which is below 2^18, so the capacity never saturates"
