.. ============================================================================
.. K9-release-build.rst  Release 1.0.1 build from an empty folder
.. ============================================================================

=====================================================
K9: Release 1.0.1 Build from an Empty Folder
=====================================================

1. Run
======

K9 is the release build of release 1.0.1. It ran ``make gds`` in a fresh
clone of commit 77aa69c, with ``build/`` a link to an empty folder, as one
command and with no step by hand. The Makefile ran every stage at 8
threads. ``make signoff`` followed on the same folder in the next
session, as run X26 at commit 03731dd (section 5), which the specification
allows where one session cannot hold both. Commit 03731dd differs from
77aa69c only in records, documents and the picture, every content stamp
was equal, and ``make signoff`` rebuilt no stage. The stamps are listed in
section 6.

The stages took the times in the following table. Setup and hold are the
flow's own figures at the end of each stage (func mode, SS for setup and
FF for hold where the stage reads both corners).

============================ ============ ==============================================================
Stage                        Wall time    Result
============================ ============ ==============================================================
Synthesis, floorplan         6 min        ``1_synth.v`` checksum ``a8f34f72930f24742d943e5627c1fb1c`` (as S18)
Placement                    1 h 38 min   setup -3.1 ps, hold +9.0 ps (K6: -1.6 ps, +8.3 ps)
Clock trees                  13 min       8 of 829 gates more than 10 um from their loads' centre
Setup and hold repair        10 min       setup -142.3 to +0.2 ps; hold -40.4 ps, 1,289 hold buffers (K6: 4,922)
Shift-mode hold              3 min        1 hold buffer
Global route                 17 min       no overflow; setup +9.9 ps, hold +10.2 ps; 7 hold buffers
Detailed route, filler       53 min       0 violations, 25.2 GB peak
ECO                          1 h 14 min   see section 3
Final, stream                3 min        ``6_final.odb``, ``6_final.gds``
============================ ============ ==============================================================

The whole ``make gds`` took 4 h 38 min (11:38 to 16:16 by the machine's
clock).

2. Clock tree
=============

The tree stage balanced the 16 level-2 inputs from 136.7 - 161.7 ps to
156.2 - 172.2 ps at SS with 10 delay buffers. ``flow/check_clock.tcl``
with the aims of 330 ps and 70 ps read clk_core as follows, on the tree
stage's database with estimated wires and on the routed database with its
extraction before the ECO (``5_2_route.odb``, ``5_3_eco_before.spef``).
These sessions ran the check's script directly, in the same sessions that
``make check-clock-aim`` runs; ``make signoff`` runs the target itself.

======== ================================ ================================
Corner   Tree stage, estimates (ps)       Routed, before the ECO (ps)
======== ================================ ================================
SS       279.3 - 318.2, skew 38.9         271.4 - 315.2, skew 43.8
TT       221.9 - 258.3, skew 36.4         221.7 - 258.9, skew 37.2
FF       192.4 - 228.4, skew 35.9         193.5 - 230.9, skew 37.5
======== ================================ ================================

Both meet the aims at every corner, with 11.8 ps and 26.2 ps to spare at
SS before the ECO. Each tree level adds the following spread (stage delay
from a driver's input to its loads' clock inputs, routed extraction at
SS). The largest terms are the clock gates and the delay cells of the
early leaves (32.8 and 38.3 ps of stage spread), then the leaf buffers
(22.7 ps) and the level-4 stage (19.3 ps).

.. code-block:: text

   CLOCK Level      Stages  Input min  Input max  Stage min  Stage max     Spread
   CLOCK root            4        5.5        5.5       45.8       45.9        0.1
   CLOCK level 4        11       51.3       51.4       44.5       63.8       19.3
   CLOCK level 3        16       95.8      115.1       34.9       46.0       11.1
   CLOCK level 2        57      149.3      163.8       25.3       38.8       13.5
   CLOCK level 1       279      177.9      197.3       26.4       39.1       12.6
   CLOCK balance        10      133.3      144.7       18.8       21.0        2.2
   CLOCK leaf         1072      205.4      233.1       18.0       40.7       22.7
   CLOCK gate        13285      225.0      264.9       17.9       50.7       32.8
   CLOCK delay        5889      223.8      284.9       16.7       54.9       38.3
   CLOCK sram           10      235.0      262.7       41.9       49.5        7.6

3. ECO
======

The ECO read setup +18.2 ps and hold +3.4 ps on the routed extraction. It
moved the 8 clock gates that the tree stage had left 10.2 to 23.0 um from
their registers (7 of them accumulator gates), inserted 4 hold buffers
and routed the design again (61 nets without wires, all nets routed again
in 49 min, 0 violations, 24.8 GB peak). The shift session found 10.2 ps
and changed nothing. On the second extraction:

.. code-block:: text

   ECO shift hold 9.6 ps: 0 cells to slow for paths under 8.0 ps
   ECO clock round 0: 18718 sinks, 271.4 to 314.8 ps, skew 43.3 ps
   ECO clock after 0 swaps: 271.4 to 314.8 ps, skew 43.3 ps
   ECO hold after 0 swaps (0 undone): hold 9.3 ps, setup 19.3 ps

The skew ECO swapped nothing and the hold swaps found nothing under their
aim of 8 ps, so the ECO changed only the 8 gate positions and the 4 hold
buffers.

4. Own checks on the final layout
=================================

The following ran in the same session as the build, on ``6_final.odb``
and ``6_final.spef``, each by its script with the environment that its
Makefile target gives. ``make signoff`` runs the targets again.

======= ========== ============ ============ ======================================
Mode    Corner     Setup (ps)   Hold (ps)    clk_core (``check_clock.tcl``)
======= ========== ============ ============ ======================================
func    SS         +19.3        +28.7        271.4 - 314.8 ps, skew 43.3 ps
func    TT         +132.2       +18.4        221.7 - 258.2 ps, skew 36.5 ps
func    FF         +166.3       +9.3         193.6 - 230.8 ps, skew 37.2 ps
shift   SS         +786.6       +27.6
shift   TT         +835.6       +18.4
shift   FF         +861.4       +9.6
======= ========== ============ ============ ======================================

Every hold path in both modes at every corner has at least +9.3 ps, above
the aim of 5 ps, and no hold endpoint is under 5 ps. clk_ring reads 155.5
- 167.2 ps (skew 11.7 ps) at SS. ``check_design.tcl`` passed: 173,142
standard cells and 10 macros, utilization 52.32%, SLVT 0.87% by count,
middle band 43.41%, die 194.13 x 386.10 um.

``make views VIEWS_JOBS=6`` (run V5, 23 min) and ``make views-stack`` then
ran on the same folder. Every port arc of the 12 Liberty views lies within
3.0 ps of the block's own timing (limit 5 ps; worst +3.0 ps, setup of
``rst_core_n`` in shift mode at TT), and the abstract and pin rules pass.
The two-instance stack meets setup and hold on the views in both modes at
SS and FF: report hop setup +46.9 ps at SS and hold +140.3 ps at FF, ring
hop +4,515.2 and +125.5 ps, the 16 scan hops +9,471.1 ps and +87.9 ps at
worst.

.. code-block:: text

   ARCS PASS: every port arc within 5.0 ps of the block's own timing
   STACK VIEWS PASS: every hop has positive setup and hold slack on the views

``make picture`` wrote ``runs/layout.png`` from K9's stream.

In the same session, ahead of ``make signoff``, the following own checks
of ``make signoff`` ran as ``make`` targets on the same folder (make
rebuilt nothing, the stamps being equal): ``make check-floorplan
CHECK_FLOORPLAN_DB=build/pmi/6_final.odb`` passed (16 chains cover 19,286
scan flops, 164 s); ``make scan-sim`` passed (16 chains, 19,286 flops,
8,640 shifts, 0 failures, 289 s); ``make stack-timing`` passed (report hop
setup +49.5 ps at SS and hold +118.4 ps at FF, ring hop +4,514.5 and
+119.0 ps, scan hops +9,470.2 and +85.6 ps, 1,454 s); ``make hops``
passed (66 s). ``make fourstate`` was stopped unfinished at the end of the
session.

5. Sign-off, run X26
====================

Run X26 ran ``make signoff`` in the release clone, pulled to commit
03731dd, on K9's folder, from 18:07 to 21:38 by the machine's clock
(3 h 31 min). The specification's locked limits were present beside the
clone, so the lock check compared them (2 of 2 items). Make rebuilt no stage:
the stamps after the run equal those of section 6, and ``6_final.*`` kept
their dates of 16:13 to 16:16 on the day of the build.

The sign-off command ran for 2 h 28 min and ended in **SIGNOFF PASS**: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. Its ``--record`` wrote 17 figures to ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 71 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  structure    6 of 6 items passed, 131 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  coverage     5 of 5 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 755 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          7 of 7 items passed, 1685 s
   PASS  placement    4 of 4 items passed, 1902 s
   PASS  crossings    8 of 8 items passed, 2517 s
   PASS  drc          3 of 3 items passed, 2518 s
   PASS  lvs          7 of 7 items passed, 2666 s
   PASS  gatesim      24 of 24 items passed, 3011 s
   PASS  grid         7 of 7 items passed, 4048 s
   PASS  power        4 of 4 items passed, 4445 s
   PASS  electrical   13 of 13 items passed, 4831 s
   PASS  parasitics   3 of 3 items passed, 4837 s
   PASS  slack        36 of 36 items passed, 4843 s
   PASS  corners      11 of 11 items passed, 4843 s
   PASS  macros       7 of 7 items passed, 5167 s
   PASS  ir           2 of 2 items passed, 6558 s
   PASS  exceptions   3 of 3 items passed, 7567 s
   PASS  constrained  19 of 19 items passed, 7568 s
   PASS  clocks       16 of 16 items passed, 7569 s
   PASS  sdc          23 of 23 items passed, 7569 s
   PASS  routing      6 of 6 items passed, 8881 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of its report are given in the following table.

==================================== ================================================
Figure                               X26 on K9
==================================== ================================================
Setup, func SS, 941 ps               +19.3 ps (``u_accumulator/half_q[0]`` to
                                     ``u_wide_sram`` ``wd_in[20]``); shift mode
                                     +786.6 ps
Hold, func                           +28.7 ps at SS, +18.4 ps at TT, +9.3 ps at FF
                                     (``u_accumulator/g_sum[49].sum[3]`` to
                                     ``u_sum_sram`` ``wd_in[19]``)
Hold, shift                          +27.6 ps at SS, +18.4 ps at TT, +9.3 ps at FF
Clock-pin slew at TT                 58.8 ps worst (``u_selector/candidate_q[0]``),
                                     none of 19,302 over 60 ps
Port register skew, clk_core, SS     18.9 ps (limit 47.1 ps)
Routing                              0 of 174,699 signal nets open, 0 shorts, 0
                                     violations, nothing above M7
DRC, LVS                             pass, pass
Static IR drop, VDD and VSS          0.90%, 0.80%
Power at TT, cell leakage            122.3 mW, 1.58 mW
Cells, sign-off count                159,339 of 170,535 synthesized; 173,142 placed
Mutants                              28 of 30 (all) and 15 of 20 (control) caught
==================================== ================================================

The sign-off command's hold at shift FF (+9.3 ps) is on the same path as
func FF; ``check_timing.tcl`` reads +9.6 ps there in a session of shift FF
alone.

After the sign-off command, ``make signoff`` ran every own check on
``6_final.odb`` and ``6_final.spef``, each as its ``make`` target:

==================== ======================================================
Check                Result in X26
==================== ======================================================
``check-floorplan``  pass: 16 chains cover 19,286 scan flops, middle band
                     43.0%
``check-design``     pass: utilization 52.32%, SLVT 0.87% by count (1,501 of
                     173,142) and 1.87% by area, aspect 1.9889, middle band
                     43.41%
``check-clock``      pass: clk_core 271.4 - 314.8 ps, skew 43.3 ps at SS;
                     221.7 - 258.2 ps, 36.5 ps at TT; 193.6 - 230.8 ps, 37.2
                     ps at FF; clk_ring 155.5 - 167.2 ps at SS
``check-clock-aim``  pass: tree stage 318.2 ps, skew 38.9 ps at SS (TT 258.3,
                     36.4; FF 228.4, 35.9); routed before the ECO 315.2 ps,
                     43.8 ps at SS (TT 258.9, 37.2; FF 230.9, 37.5)
``check-timing``     pass: func setup +19.3 ps at SS, hold +28.7, +18.4 and
                     +9.3 ps at SS, TT and FF; shift hold +27.6, +18.4 and
                     +9.6 ps; no hold endpoint under 5 ps
``stack-timing``     pass: report hop setup +49.5 ps at SS and hold +118.4
                     ps at FF, ring hop +4,514.5 and +119.0 ps, the 16 scan
                     hops +9,470.2 and +85.6 ps
``scan-sim``         pass: 16 chains, 19,286 flops, 8,640 shifts, 0 wrong
                     or unknown bits
``fourstate``        pass on the RTL and on the front-end elaboration: 2,003
                     core and 379 ring samples, none unknown
``hops``             pass: chain hop 2 cycles (300 reports), ring hop 3
                     cycles (317 frames), 2,456 back-to-back adds of 4,520
                     in the flushed sums
==================== ======================================================

``make signoff`` exited with status 0 at 21:38: the sign-off command and
every own check passed. The sign-off command took 2 h 28 min and the own
checks 63 min (``stack-timing`` 18 min, ``check-timing`` 15 min,
``check-clock-aim`` 14 min, ``check-clock`` 9 min).

The four-state run of the front-end elaboration also prints 17 assertion
failures, from 10 of the RTL's assertions (sequencer, estimate buffer,
accumulator, selector and top), at the first two clock edges (3.3 and 4.2
ns), before the reset synchronizers assert; the elaboration turns each
process into multiplexers, so an unknown select gives an unknown assertion
condition. ``make fourstate`` judges the control outputs and not these
messages, and the RTL run prints none. The build folder of ``main`` holds
the same 17 messages from an earlier run of the target, so they are not
new to this release.

6. Content stamps
=================

K9's stamps, which ``make signoff`` found equal in run X26:

.. code-block:: text

   synth      8f4dbcf257...
   floorplan  1c27ccc535...
   place      5fef150b7f...
   cts        637e59c16b...
   hold       3c5ce82d91...
   grt        254fa30ea9...
   route      fce4fe19b7...
   eco        4d592e67f6...
   final      08dcd42e94...

7. What was not run
===================

- ``make equivalence`` (not in ``make signoff``); the RTL has not changed
  since it last passed.
- Sign-off on the hand-off views of run V5.
