.. ============================================================================
.. F1-first-full-pass.rst  First full pass from RTL to stream
.. ============================================================================

=====================
F1: First Full Pass
=====================

Run F1 took commit 84cc827 from synthesis to the stream with ``make gds``,
on 8 threads to hold repair and 11 threads from global routing on. The RTL
holds the second review's fixes (synchronized reset assertion, flop-driven
ready outputs, staged configuration behind COMMIT) and the lane's copied
select registers. The flow is the one of run C1 with its fixes: a buffer on
every port, the scan_out tie drivers removed, a buffer of its own for each
SRAM clock pin, the kit's hold buffers freed, and fillers of every threshold
flavour.

1. Stages
=========

The following table gives each stage's figures. Timing is at SS with
placement parasitics up to hold repair and global-route parasitics after it.

=============== ============ ============== ========== ================== =============
Stage           Run          Setup WNS (ps) Hold (ps)  Cell area (um2)    Time
=============== ============ ============== ========== ================== =============
Synthesis       S5           n/a            n/a        38,491             12 min
Placement       P4           -1,057         10.9       41,164             17 min
Clock tree      C2           -1,106         -144.5     n/a                8 min
Hold repair     C2           -1,105         13.8       42,795             17 min
Global route    G2           -1,154         -0.6       42,795             2 min
Detailed route  R2           n/a            n/a        42,795             61 min
=============== ============ ============== ========== ================== =============

Synthesis gave 202,297 cells, of which the lane holds 168,764
(determinant 70,394, minors 44,433, gram 31,864, back end 11,255, normalize
10,818). The fan-out copies cut the placed WNS from -1,151 ps (P2) to
-1,057 ps and the TNS from -2,371,610 ps to -1,389,647 ps. The worst
flop-to-flop paths are now the lane's arithmetic stages, which miss by 550 to
720 ps in a flat synthesis of the lane alone. The worst paths in the flow's
own timing run from ``rst_core_n`` through the test-mode bypass of the reset
synchronizers, which only the flow sees, since it leaves ``test_mode`` free.

2. Clock tree
=============

The tree builder took the register tree, 96 per-sum gates, the lane, the
covariance and the selector gates. Hold repair inserted 10,095 buffers
(2.5% of the area) and ended at +15 ps with both corners loaded. The clock
check (``make check-clock`` on the hold-repaired database, SS) reads:

=========== ======= ========= ========= ======= ============ ==========
Clock       Sinks   Min (ps)  Max (ps)  Skew    Limits       Result
=========== ======= ========= ========= ======= ============ ==========
clk_core    16,911  569.3     708.3     139.1   350, 80      fail
clk_ring    594     254.1     275.9     21.7    350, 80      pass
=========== ======= ========= ========= ======= ============ ==========

Every SRAM clock arrives 11 to 75 ps after the earliest of its address
registers at SS, so only the sum SRAM needed hold buffers on its inputs
(22). The insertion delay is twice the limit because the lane's single
gate drives about 10,000 flops behind a tree of eight levels, and the
register tree is delayed to match it.

3. Routing
==========

Global routing had no overflow, with 1.71 m of wire and these layer loads::

  M2   49.76%   M3   41.83%   M4   17.71%
  M5   14.52%   M6    4.50%   M7    0.74%

Detailed routing ended with no violation after seven passes (40,049,
3,977, 1,862, 29, 3, 3 and 0 markers) in 59 minutes on 11 threads. The
stream has 1.33 million filler cells; the SRAM cells are empty in it,
since their views have no layout.

4. Own checks
=============

The following table gives the project's own checks on the F1 databases.

====================== ============================================================
Check                  Result
====================== ============================================================
check-design           pass: SLVT 0.08%, utilization 51.36%, aspect 1.9895,
                       middle band 43.52%
check-clock            fail: clk_core 569 to 708 ps at SS, skew 139 ps
check-floorplan        pass on the placed database, 16 chains, 17,479 scan flops
scan-sim               pass on the final netlist: 16 chains (15 of 1,127 or 1,114
                       flops and the ring chain of 587), flush and pattern
stack-timing           fail: report hop setup -107.6 ps at SS (from instance 1's
                       ``in_ready`` flop, launched late by the delayed register
                       tree, into instance 0's report data); hold +174.8 ps; ring
                       hop +4,354 ps and +189 ps; scan hops (all 16, shift mode)
                       +9,363 ps and +113.6 ps
====================== ============================================================

The scan hop of the stack was first timed with ``test_mode`` held at 1,
which leaves every flop behind a clock gate untimed in OpenSTA (13 of 16
scan hops had no path). The stack's shift constraints now leave
``test_mode`` free.

5. Sign-off
===========

``signoff run signoff/pmi.toml`` was started on the F1 stream with 12
cores and stopped after about 1 hour 45 minutes, with routing, power, drop,
LVS, crossings and the timing group's verdicts still running. The checks
that ended are listed in the following table.

=============== ========= ==========================================================
Check           Verdict   Figures
=============== ========= ==========================================================
lock            pass
size            open      189,530 cells against 150,000
design          pass
bench           pass      16 of 16 items
coverage        pass      lines 99.77%, branches 99.78%
mutants         pass      26 of 30 and 15 of 20 caught
structure       pass
placement       pass
equiv           pass      final netlist equal to the synthesized one
grid            pass
drc             pass      the flow's KLayout deck, no rule broken
gatesim         fail      every run failed at the first edges: the bench judged
                          outputs before the synchronized reset had reached them
rtl             fail      1,609 of 16,895 registers differ, nearly all fan-out
                          copies of the lane
=============== ========= ==========================================================

The timing sessions had written their reports when the run was stopped.
Their worst slacks, read from those reports, are given in the following
table in ps.

=========== ========== ========== ========== ==========
Mode        Corner     Setup      Hold       Note
=========== ========== ========== ========== ==========
func        SS         -1,077     +1.2
func        TT         -483       +0.8
func        FF         -181       -5.6
shift       SS         -109       -32.8      reset bypass; scan_in[15]
shift       FF         +330       -30.1      scan_in[15] into the ring chain
=========== ========== ========== ========== ==========

The bench now judges the outputs only after each domain's first reset, and
sampled gate runs of the synthesized netlist (workload, ranks, the test-mode
reset and the staging case) pass from random and all-ones starts. The whole
gate simulation, power, drop and LVS have not been run to the end on F1.
