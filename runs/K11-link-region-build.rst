.. ============================================================================
.. K11-link-region-build.rst  Build with the report link near its pins
.. ============================================================================

=====================================================
K11: Build with the Report Link Near Its North Pins
=====================================================

1. Run
======

K11 ran ``make gds`` in a clone at commit 7658779, with ``build/`` a link
to a folder of its own, at 8 threads. Commit 7658779 holds the repaired RTL
of K10 and two flow changes after K10 (record K10): placement keeps the
report link's cells in a region of the middle band just below the north
SRAM band until global placement ends, and the level-2 clock balance
rounds its buffer counts down. Synthesis and floorplan were K10's, whose
content stamps are equal at this commit, copied with their stamps into the
new folder, so ``make`` began at placement.

The stages took the times in the following table. Setup and hold are the
flow's own figures at the end of each stage (func mode, SS for setup and
FF for hold where the stage reads both corners).

============================ ============ ==============================================================
Stage                        Wall time    Result
============================ ============ ==============================================================
Placement                    46 min       setup -1.3 ps, hold +7.5 ps (K10: -47.0 ps, +8.2 ps)
Clock trees                  5 min        clk_core 274.2 - 305.9 ps, skew 31.8 ps at SS on estimates
Setup and hold repair        5 min        setup -12.5 ps; 1,345 hold buffers (K10: 1,487)
Shift-mode hold              1 min        1 hold buffer
Global route                 10 min       no overflow; setup +10.0 ps, hold +10.0 ps; 6 hold buffers
Detailed route, filler       27 min       0 violations, 25.0 GB peak
ECO                          38 min       see section 4
Final, stream                2 min        ``6_final.odb``, ``6_final.gds``
============================ ============ ==============================================================

The whole ``make gds`` took 2 h 14 min from placement (15:13 to 17:27 by
the machine's clock). ``runs/K11-layout.png`` is K11's stream, drawn by
``flow/gds_image.py``.

2. Report link and clock tree
=============================

Global placement put the link's 201 cells at y = 277 to 285 um, centred at
x = 84 um, below the north SRAM band and near the ``rpt_out`` pins. After
the repair at global route no endpoint fails, and the worst paths are in
the lane's Gram unit, as on K9.

``flow/check_clock.tcl`` read the tree stage's database at SS with the
design aims of 330 ps and 70 ps:

.. code-block:: text

   CLOCK clk_core    18723    274.2    305.9    31.8       350      80    pass
   CLOCK clk_ring      595    206.1    234.2    28.1       350      80    pass
   CLOCK level 4         9       47.4       47.4       42.0       67.6       25.6
   CLOCK level 2        57      148.4      159.6       28.3       41.5       13.2

The level-2 balance delayed 4 of 16 inputs with 4 buffers (128.9 - 159.6
ps before, 148.4 - 159.6 ps after, no overshoot). The tree stage left 3 of
936 clock gates more than 10 um from their loads' centre.

3. Routed layout
================

Detailed routing ended with 0 violations in 25 min (25.0 GB peak). On the
routed extraction before the ECO, setup was +4.70 ps and hold +4.73 ps,
and ``flow/check_clock.tcl`` read at SS:

.. code-block:: text

   CLOCK clk_core    18723    262.1    305.9    43.8       350      80    pass
   CLOCK clk_ring      595    202.2    226.6    24.5       350      80    pass

Both clocks lie within the design aims of 330 ps and 70 ps on the tree
stage's estimates and on this extraction. A session of SS alone on the
same extraction found 2 slew misses at SS (``place17098/A`` 325.8 ps and
``place17256/A`` 324.8 ps against 320 ps) and no capacitance miss.

4. ECO and final layout
=======================

The ECO moved 3 accumulator clock gates that the tree stage had left 11.5
to 12.8 um from their registers, copied one selector gate (32 registers,
66.0 ps of clock slew at SS), inserted 3 slew buffers and 16 hold buffers,
and routed the design again (0 violations, 23 min, 24.6 GB peak). On its
second extraction:

.. code-block:: text

   ECO shift hold 13.7 ps: 0 cells to slow for paths under 8.0 ps
   ECO clock round 0: 18723 sinks, 262.0 to 306.6 ps, skew 44.6 ps
   ECO hold after 1 swaps (0 undone): hold 8.8 ps, setup 7.0 ps

clk_core is 262.0 to 306.6 ps with a skew of 44.6 ps at SS and no skew
swap. Setup is +7.0 ps and hold +8.8 ps in the ECO's session. A session
of SS alone on ``6_final.odb`` and ``6_final.spef`` found 2 slew misses,
``place17103/A`` at 325.8 ps and ``place6052/A`` at 322.8 ps against 320
ps, and no capacitance miss, so the electrical check is expected to fail
until an ECO repairs these two nets. Sign-off, the own checks, the views
and the stack have not been run on K11.

5. Slew stage and run X27
=========================

Commit 68f3743 added a stage between the ECO and the final database
(``flow/eco_slew.tcl`` and ``flow/eco_slew_hold.tcl``, ``make slew``). In a
session of SS alone on the ECO's database and the extraction after its
reroute, the driver of each net whose slew lies above 310 ps takes the
next faster threshold, which keeps the footprint and the wires. A session
of FF alone then reads hold through each swapped cell and fails the stage
under 5 ps. ``make gds`` in the K11 clone at that commit found every
earlier stamp equal and ran only the slew stage, the final database and
the stream (3 min):

.. code-block:: text

   ECO slew round 0: 2 pins above 310.0 ps
   ECO slew swap _09776_ INVx4_ASAP7_75t_L INVx4_ASAP7_75t_SL for place17103/A at 325.76 ps
   ECO slew swap _07338_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL for place6052/A at 322.84 ps
   ECO slew after 2 swaps: 1 pins above 310 ps, 0 above the limit of 320 ps; setup 7.0 ps at SS
   ECO slew hold _07338_: 84.4 ps at FF
   ECO slew hold _09776_: 18.9 ps at FF

The stage was seen to fail on bad input: with its threshold list emptied
it stopped with "2 pins remain above the limit of 320.0 ps"; with the hold
floor at 50 ps, the hold session stopped with "1 swapped cells hold under
50.0 ps at FF".

Run X27, ``make signoff`` on that folder at commit 68f3743, was stopped
after 52 minutes, once the sign-off command had printed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2718 s
           fail slew/func/FF: 39 pins over; worst g_lane[0].u_lane.gram/_24024_/A 0.3318 ns (at most 0.32)
           fail slew/shift/FF: 39 pins over; worst g_lane[0].u_lane.gram/_24024_/A 0.3318 ns (at most 0.32)

lock, size, structure, bench, design, equiv, coverage, crossings,
mutants, drc, gatesim, lvs, rtl, placement, grid, macros, power,
parasitics, slack, corners and ir had passed by then. The 39 pins are
inputs of constant buffers at the die's south-west corner (x 3 to 7 um, y
10 to 13 um), 40 of the 42 loads of one tie-low cell of the lane's Gram
unit at (63, 103) um, about 150 um away. A tie cell has no timing arc, so
the slew at its loads is that of the wire alone: 331.8 ps at FF, where the
pins load the wire more, and 301.6 ps at SS. The slew stage read SS only
and could not see it; a threshold swap does not change a tie net's slew.
The flow's own repair at every stage had left the net alone. ``make views
VIEWS_JOBS=2`` and ``make views-stack`` passed on this layout (run V6),
which the next section replaces.

6. Tie copies and the ECO again (run K11b)
==========================================

Commit 73e6484 adds two changes:

- The ECO (``flow/eco.tcl``) gives the loads of a tie cell that lie more
  than 30 um from it a copy of the cell, one for each group of loads
  within 30 um of the group's first, placed at the group's centre and
  routed with the hold buffers.
- The slew stage runs at SS alone and then at FF alone.

``make gds`` in the K11 clone at commit 73e6484 reran the ECO from K11's
routed database, since its stamp changed, then the slew stage, the final
database and the stream, in 43 min (19:01 to 19:44 by the machine's
clock). The ECO found two tie cells with distant loads:

.. code-block:: text

   ECO tie g_lane\[0\].u_lane.gram/_45523_: 40 of 43 loads more than 30 um away (up to 152.8 um), 1 copies
   ECO tie g_lane\[0\].u_lane.minors/_52289_: 2 of 46 loads more than 30 um away (up to 52.6 um), 1 copies
   ECO after threshold swaps: 57 slew and 0 capacitance misses, hold 4.7 ps

The second figure of each ``ECO tie`` line counts the net's pins with the
tie cell's own output (42 and 45 loads). As on K11, the ECO moved 3 clock
gates and copied 1, inserted 3 slew buffers and 16 hold buffers, and its
shift session 69 more, then routed the design again: 0 violations after 22
min, 24.7 GB peak. On the second extraction:

.. code-block:: text

   ECO shift hold 13.7 ps: 0 cells to slow for paths under 8.0 ps
   ECO clock round 0: 18723 sinks, 261.3 to 306.1 ps, skew 44.8 ps
   ECO hold after 1 swaps (0 undone): hold 9.5 ps, setup 8.7 ps

The slew stage then swapped the same two drivers at SS and found nothing
above 310 ps at FF:

.. code-block:: text

   ECO slew at SS after 2 swaps: 1 pins above 310 ps, 0 above the limit of 320 ps; setup 8.7 ps
   ECO slew left: place17103/A 314.13 ps
   ECO slew at FF after 0 swaps: 0 pins above 310 ps, 0 above the limit of 320 ps; setup 148.8 ps
   ECO slew hold: 2 cells, 0 under 5.0 ps; hold 9.5 ps at FF

``place17103/A`` stays at 314.1 ps at SS, 5.9 ps under the limit: its
driver is SLVT now, and more drive needs a larger cell and new wires.

``runs/K11b-layout.png`` is K11b's stream, drawn by ``flow/gds_image.py``.

7. Sign-off run X28 and views V7
================================

Run X28 ran ``make signoff`` in the K11 clone at commit 73e6484 on K11b's
folder (19:45 to 21:38 by the machine's clock). It found every content
stamp equal and rebuilt no stage. The sign-off command ran for 1 h 15 min
and ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2261 s
   PASS  slack        36 of 36 items passed, 2264 s
   PASS  routing      6 of 6 items passed, 4517 s
   SIGNOFF PASS pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures:

- Setup +8.7 ps at func SS, from ``u_accumulator/half_q[0]`` to the write
  data of ``u_wide_sram``; hold +9.5 ps at FF in both modes, from
  ``u_accumulator/g_sum[52].sum[2]`` to the write data of ``u_sum_sram``.
  Both end at an SRAM pin and are estimates; both take the SRAM's check
  margin.
- Worst slew 314.1 ps at SS (``place17103/A``) and 303.4 ps at FF (a scan
  enable pin in the lane's normalizer); worst clock pin slew 54.8 ps at TT.
- Port register skew 12.5 ps on clk_core at SS, against 47.1 ps.
- 0 opens, shorts or rule violations on 177,590 signal nets; DRC and LVS
  pass.
- Static IR drop 0.83% on VDD and 0.87% on VSS; 123.3 mW on the workload
  at TT, 1.59 mW of it cell leakage.
- 159,542 cells in the sign-off count, 170,703 synthesized, 176,033
  placed; utilization 52.73%.

Every own check that ``make signoff`` runs after the command passed:
check-floorplan, check-design (SLVT 1.00% by count), check-clock (clk_core
261.3 to 306.1 ps, skew 44.8 ps at SS), check-clock-aim (305.9 ps and 31.8
ps on the tree stage's estimates, 305.9 ps and 43.8 ps routed before the
ECO, at SS), check-timing (hold at least +9.5 ps in both modes at every
corner, no endpoint under 5 ps), stack-timing, scan-sim (16 chains, 19,292
flops), fourstate and hops. ``runs/signoff.csv`` holds the figures that
the command's ``--record`` wrote.

Run V7 ran ``make views VIEWS_JOBS=3`` and ``make views-stack`` on the same
folder beside X28. Every port arc of the 12 Liberty views lies within 2.8
ps of the block's own timing. The stack meets setup and hold on every hop:
the report hop +91.3 ps at SS and +161.4 ps at FF, the ring hop +4,447.8
and +98.0 ps, the 16 scan hops +9,495.5 and +71.5 ps.
