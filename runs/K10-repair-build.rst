.. ============================================================================
.. K10-repair-build.rst   Build of the repaired RTL from an empty folder
.. ============================================================================

=====================================================
K10: Build of the Repaired RTL from an Empty Folder
=====================================================

1. Run
======

K10 ran ``make gds`` in ``/work/main`` with ``build/`` a link to an empty
folder, on the RTL of commit acd6fea and the constraints of commit adac4ab
(the SRAM's check derate), the flow of release 1.0.1, at 8 threads. It is
the first layout of the repairs that follow release 1.0.1. A first start
was stopped in placement when the selector's member compare was gated too,
and the build began again from synthesis.

The stages took the times in the following table. Setup and hold are the
flow's own figures at the end of each stage (func mode, SS for setup and
FF for hold where the stage reads both corners).

============================ ============ ==============================================================
Stage                        Wall time    Result
============================ ============ ==============================================================
Synthesis, floorplan         5 min        ``1_synth.v`` of 35,610 um2 in the synthesis report
Placement                    1 h 12 min   setup -47.0 ps, hold +8.2 ps (K9: -3.1 ps, +9.0 ps)
Clock trees                  8 min        clk_core 305.9 - 334.8 ps, skew 28.9 ps at SS on estimates
Setup and hold repair        11 min       setup -82.2 ps; 1,487 hold buffers (K9: 1,289)
Shift-mode hold              2 min        3 hold buffers
Global route                 23 min       no overflow; setup -44.0 ps, hold +8.9 ps; 35 hold buffers
Detailed route, filler       30 min       0 violations, 24.9 GB peak
ECO                          41 min       see section 4
Final, stream                2 min        ``6_final.odb``, ``6_final.gds``
============================ ============ ==============================================================

The whole ``make gds`` took 3 h 15 min (12:16 to 15:31 by the machine's
clock). ``runs/K10-layout.png`` is K10's stream, drawn by
``flow/gds_image.py``.

2. Report link at the south edge
================================

Placement put the report link's 201 cells at the south edge (centre at x =
89 um, y = 17 um), beside ``rpt_in`` and the selector, while ``rpt_out``
and ``rpt_out_ready`` are on the north edge. After the repair at global
route, every failing endpoint is a load enable of ``out_data``, all from
``rpt_out_ready``, whose path crosses the die on three buffers 110 to 140
um apart before the link's control logic:

.. code-block:: text

   376.00  693.04 v input external delay
    22.78  722.20 v wire2929/Y (BUFx12f_ASAP7_75t_SL)
    79.38  801.58 v place17169/Y (BUFx12f_ASAP7_75t_SL)
    91.80  893.38 v place17168/Y (BUFx12f_ASAP7_75t_SL)
    96.23  989.61 v _11653_/Y (OA211x2_ASAP7_75t_SL)
   ...
   -82.23   slack (VIOLATED)      hold stage, u_report_link.out_data[21]

K9 placed the link just below the north SRAM band (its ``in_ready``
register 271 um north of the south pin), where the same path had margin and
the crossing fell on the ``rpt_in`` side instead. A trial of the hold stage
with repeaters on every wire over 80 um (2,193 buffers in 2,135 nets) made
setup worse (-197 ps before repair): the resizer gives 173 um as the
shortest useful repeater spacing here, so the delay is the crossing itself.
The flow now holds the link's cells in a region of the middle band just
below the north SRAM band (commit aa78af2), which K11 builds.

3. Clock tree
=============

The tree met the limits of 350 ps and 80 ps but not the design aim of 330
ps. ``flow/check_clock.tcl`` read the tree stage's database at SS:

.. code-block:: text

   CLOCK clk_core    18723    305.9    334.8    28.9       350      80     AIM
   CLOCK level 4        10       55.4       55.5       39.5       76.3       36.9
   CLOCK level 3        16       94.9      131.7       36.3       48.7       12.4
   CLOCK level 2        59      177.7      189.7       24.5       38.3       13.8

One level-4 driver carries a 175 um wire to the four drivers of a level-3
node at the north (76.3 ps, against 64 to 66 ps for single loads at 170 to
180 um), and the level-2 balance then raised every level-2 input to that
branch. Its rounding to the nearest buffer count overshot by 9.2 ps, from
180.5 to 189.7 ps. Two trials of the tree stage on K10's placement gave:

======================================== ======================= =============
Trial                                    Level-2 inputs at SS     clk_core at SS
======================================== ======================= =============
K10 as built                             177.7 - 189.7 ps         334.8 ps, skew 28.9
A driver and wire for each pin of a far  174.4 - 192.1 ps         not checked
member (root load 7 pins instead of 4)
Balance counts rounded down              160.3 - 180.5 ps         330.2 ps, skew 36.9
======================================== ======================= =============

Rounding down is in the flow from commit aa78af2. The drivers for each pin
loaded the root more than they saved and are not kept. On this placement
the aim stays out of reach by 0.2 ps, so K10's tree misses it; the top of
the tree is set by the distance from the west pin to the south-east
level-3 node (about 300 um of wire whichever way it is driven).

4. Routed layout and ECO
========================

On the routed extraction before the ECO, setup was -12.95 ps and hold
-1.64 ps, and ``flow/check_clock.tcl`` read clk_core at 292.9 - 338.2 ps,
skew 45.4 ps at SS, within the limits of 350 ps and 80 ps and outside the
aim of 330 ps. The ECO moved 2 clock gates, added 8 hold buffers, routed
the design again (0 violations, 25 min) and swapped one register for hold.
On its second extraction:

.. code-block:: text

   ECO clock round 0: 18723 sinks, 294.3 to 339.5 ps, skew 45.2 ps
   ECO hold after 1 swaps (0 undone): hold 8.0 ps, setup -14.2 ps

The worst hold, +8.0 ps at FF, is at ``u_sum_sram`` ``wd_in[79]`` and
includes the SRAM's check derate (a hold time of 55 ps). Setup misses by
14.2 ps (TNS -341.2 ps) on the load enables of the report link's
``out_data`` from ``rpt_out_ready``. K10 is therefore not a sign-off
candidate, and neither sign-off nor the own checks were run on it.
