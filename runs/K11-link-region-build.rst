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

5. Slew stage
=============

Commit 68f3743 adds a stage between the ECO and the final database
(``flow/eco_slew.tcl`` and ``flow/eco_slew_hold.tcl``, ``make slew``). In a
session of SS alone on the ECO's database and the extraction after its
reroute, the driver of each net whose slew lies above 310 ps takes the
next faster threshold, which keeps the footprint and the wires. A session
of FF alone then reads hold through each swapped cell and fails the stage
under 5 ps. With SS and FF loaded together, the same check read slews of
up to 331.8 ps at tie-low loads in the lane's Gram unit that read 301.6 ps
with SS alone, so the stage reads one corner a session, as sign-off does.

``make gds`` in the K11 clone at commit 68f3743 found every earlier stamp
equal and ran only the slew stage, the final database and the stream (3
min):

.. code-block:: text

   ECO slew round 0: 2 pins above 310.0 ps
   ECO slew swap _09776_ INVx4_ASAP7_75t_L INVx4_ASAP7_75t_SL for place17103/A at 325.76 ps
   ECO slew swap _07338_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL for place6052/A at 322.84 ps
   ECO slew after 2 swaps: 1 pins above 310 ps, 0 above the limit of 320 ps; setup 7.0 ps at SS
   ECO slew hold _07338_: 84.4 ps at FF
   ECO slew hold _09776_: 18.9 ps at FF
   ECO slew hold: 2 cells, 0 under 5.0 ps; hold 8.8 ps at FF

``place17103/A`` stays at 314.9 ps, 5.1 ps under the limit: its driver is
SLVT now, and more drive needs a larger cell and new wires. The stage was
seen to fail on bad input: with the threshold list emptied, it stopped with
"2 pins remain above the limit of 320.0 ps"; with the hold floor at 50 ps,
the hold session stopped with "1 swapped cells hold under 50.0 ps at FF".
