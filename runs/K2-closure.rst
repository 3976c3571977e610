.. ============================================================================
.. K2-closure.rst         Closure layout K2 and its sign-off
.. ============================================================================

=======================================
K2: Closure Layout and Sign-off X21
=======================================

1. Layout
=========

K2 is the netlist of commit c364a67 (synthesis S17, 170,545 cells, with
register names kept through synthesis) on the frozen outline, taken through
every stage of the flow by ``make`` in build folder ``k2``. Synthesis,
floorplan and placement ran with ``THREADS=4`` at commit c364a67, the tree
and hold stages with ``THREADS=4`` and global and detailed routing with
``THREADS=8`` by hand with the stage scripts of commit 1883396, and the ECO,
final and stream stages with ``make THREADS=8`` at commit cb1fce7. The
stage scripts did not change between these commits, so ``make`` at the
sign-off commit finds every stage's content stamp equal and rebuilds
nothing.

The flow's own figures at each stage are given in the following table,
setup at SS and hold at FF.

====================================== ============ ============ ==================================
Stage                                  Setup (ps)   Hold (ps)    Change
====================================== ============ ============ ==================================
Placement (P17)                        -3.7         +7.8         51% utilization
Tree (K2a)                             -159.0       -48.7        own trees, repeaters every 150 um
Setup repair on the tree               +0.1         -31.4        380 cells resized, 114 of them Vt
Hold repair, func (K2b)                -90.9        +14.8        5,023 hold buffers
Hold repair, shift                     -90.9        +15.0        3 hold buffers (-23.2 before)
Global route                           -107.2       -2.5         no overflow, 1,480,476 um
Repair on the global routes (K2c)      +9.6         +10.0        622 resized (240 Vt), 71 hold buffers
Detailed route, extracted (K2d)        +17.5        +1.2         0 violations, 50 min, 25.3 GB
ECO, func and shift                    +17.5        +1.2         nothing to repair, no reroute
====================================== ============ ============ ==================================

Setup after global routing is 58 ps better than K1's at the same point,
because the hold buffers of the global-route stage are followed by
threshold swaps on the paths they slowed (commit 1883396). Detailed
routing then gained another 8 ps on the extracted wires. The ECO found no
setup, slew or capacitance miss and functional hold at +1.2 ps, and the new
shift-mode hold step found the reset input into the core reset
synchronizer at +5.1 ps, above its threshold of 5 ps, so neither inserted
a cell and the routed database went to the final stage as it was.

2. Sign-off
===========

Run X21 is the whole ``make signoff BUILD=build/k2
SIGNOFF_OUT=/var/cache/oldcastle-build/x21`` from a clean checkout of commit
78d074b, whose content stamps equal K2's stages, so ``make`` went straight
to the sign-off command. An earlier whole run at commit 2407858 (X20) had
timed out in gate simulation of the final netlist on two of three random
starts of the ``resets`` test, at 20 minutes each, and was stopped to free
memory. The configuration now doubles every time-out (``patience = 2``).

X21 ended in SIGNOFF FAIL on two checks. The checks are given in the
following table.

===================================================== ======= =====================================
Checks                                                Result  Figures
===================================================== ======= =====================================
size, design, bench, coverage, mutants, gatesim       pass    159,340 cells of 170,535; gatesim
                                                              24 of 24
equiv, rtl, structure, crossings                      pass    rtl 7 of 7, crossings 8 of 8
placement, macros, grid, routing, drc, lvs            pass    0 opens, shorts or rule violations
power, ir                                             pass    121 mW at TT; drop 0.78% VDD,
                                                              0.75% VSS
corners, parasitics, electrical, sdc, constrained,    pass    sdc 23 of 23
exceptions, goals
slack                                                 fail    setup +17.5 ps at func SS; hold
                                                              -0.68 ps at FF on one endpoint
clocks                                                fail    clock-pin slew at TT 68.8 ps, 57 of
                                                              19,302 pins over 60 ps
lock, frozen, antenna, rebuilt, levels, faults,       n/a     nothing to judge
record
===================================================== ======= =====================================

The first failure is a hold miss of 0.68 ps at FF, in both modes, from a scan
input into a lane register's scan input:

.. code-block:: text

   fail hold/func/FF: -0.000679 ns (at least 0), scan_in[1] to g_lane[0].u_lane.backend/q_part[0][15]$_DFF_P_/SI; 1 of 40694 endpoints miss

The ECO stage had left K2 at +1.2 ps of hold in the flow's timing on its own
extraction, so it inserted nothing. The ECO now repairs hold below 5 ps
(commit 8f69673). On K2's routed database that inserts 20 hold buffers for
65 endpoints and gives +10.1 ps of hold on estimated wires, with setup
unchanged at +17.5 ps (run K4, stopped before its reroute).

3. Own checks
=============

The project's own checks ran on the final database and SPEF of K2 at
commit 2407858, each with ``BUILD=build/k2``. Their results are given in
the following table.

===================== ========== ===============================================
Check                 Result     Figures
===================== ========== ===============================================
``check-design``      pass       utilization 52.77%, SLVT 0.88% by count
                                 (1.74% by area), aspect 1.9889, middle band
                                 43.96%
``check-floorplan``   pass       16 chains, 19,286 scan flops
``check-clock``       fail       clk_core at SS 253.8 to 340.5 ps, skew 86.7
                                 ps; TT 201.8 to 280.3 ps, skew 78.5 ps; FF
                                 175.2 to 250.3 ps, skew 75.1 ps; clk_ring
                                 187.5 to 207.8 ps at SS, skew 20.4 ps
``stack-timing``      pass       report hop +177.4 ps setup at SS, +55.1 ps
                                 hold at FF; ring hop +4,504.2 and +113.5 ps;
                                 scan hops +9,545.2 and +63.4 ps
``scan-sim``          pass       16 chains, 19,286 flops, 8,640 shifts, no
                                 wrong or unknown bit
===================== ========== ===============================================

Routing spread ``clk_core``'s sinks at SS from 59.7 ps on placement
estimates to 86.7 ps. The earliest sink is the SRAM clock of estimate bank
7 and the 96 latest sit below four lane gate copies under one leaf buffer,
whose output is 30 to 80 ps later than the other leaves'. A clock ECO by
threshold swaps on that cause is recorded as run K3.

4. Not checked
==============

Sign-off's ``lock`` check reads nothing from a checkout outside the
project folder, so it printed N/A in X21; ``signoff lock`` run from the
project folder passed on the same files. The own checks ran once, outside
``make signoff``, on the same database at commit 2407858, whose stage and
check scripts equal those of the sign-off commit. The build of K2 was not
repeated from an empty folder. K2's ECO inserted nothing, so the shift-mode
hold repair (``eco_shift.tcl``) was exercised only on K1's database.

The second failure is clock-pin slew at TT in both modes on 57 pins:

.. code-block:: text

   fail slew/func/TT: 68.824 ps (at most 60), u_accumulator/g_sum[20].sum[1]$_DFF_P_/CLK; 57 of 19302 pins over

Each of the 96 accumulator sums has its own gate driving 16 registers. The
tree stage halves every gate's group while its box is more than 40 um wide
and high together, and K1 passed the same check in run X19, so the cause on
K2 (the gate's place against its group, or its wire) is not yet traced.
