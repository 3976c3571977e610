.. ============================================================================
.. K13-lane-repair-build.rst  Build of the lane's repair from an empty folder
.. ============================================================================

=====================================================
K13: Build of the Lane's Repair from an Empty Folder
=====================================================

1. Run
======

K13 ran ``make gds`` in a fresh clone at commit 603abde, with ``build/`` a
link to an empty folder, at 8 threads, with no step by hand. Commit 603abde
holds the lane's repair (commits 354ad7e and 603abde) with the repairs of
the status crossing, the selector and the SRAM's check margin that layout
K11b already carried. Every later commit up to the sign-off commit changes
only the model checks, test cases, records and documents, so the stage
stamps are K13's.

The stages ended at the times in the following table (by the machine's
clock, from 01:21).

============================ ========= ===================================================
Stage                        Ended     Figures from the stage's log
============================ ========= ===================================================
Synthesis, floorplan         01:24     35,861 um2 of cells in synthesis
Placement                    02:03     173,713 cells placed; before repair -131.6 ps, the
                                       worst endpoint in the lane's new W sum
                                       (``estimate_total[32]``); after repair and
                                       legalization -7.65 ps, from ``rst_core_n`` into the
                                       accumulator (941 ps bound)
Clock trees, hold            02:14     1,244 hold buffers; setup -83.2 ps at SS into the
                                       write data of ``u_wide_sram``, through two hold
                                       buffers
Global route                 02:22     repair to setup +8.28 ps and hold +10.07 ps (24
                                       buffers, 10 hold buffers)
Detailed route, filler       02:46     0 violations, 25.4 GB peak, 23 min
ECO, slew, final, stream     03:31     see section 2
============================ ========= ===================================================

The whole ``make gds`` took 2 h 9 min (K12: 2 h 10 min).

2. ECO and slew stage
=====================

On the routed extraction the ECO read setup -3.54 ps and hold +2.86 ps.
Threshold swaps brought setup to +8.41 ps. It moved two clock gates of the
lane to their registers (10.8 and 10.1 um away), gave one tie-low cell of
the minors unit a copy for 2 of its 46 loads (up to 65.8 um away), mended
one slew miss with a buffer, and mended hold with 20 hold buffers (worst
+10.05 ps, at the write data of ``u_sum_sram``). It then routed the design
again from its guides (23 min, 25 GB peak, 0 violations). On the second
extraction clk_core read 267.1 to 309.3 ps with a skew of 42.2 ps at SS, and
the skew round swapped nothing; setup was +5.6 ps and hold +9.3 ps, and
the shift session found hold at 14.1 ps with nothing to slow.

The slew stage found no pin above 310 ps at SS alone or at FF alone, and
so swapped nothing; its session at SS alone read setup +4.7 ps.

3. Views of K13 and the report hop
==================================

Run V8 wrote the views of K13 with ``make views VIEWS_JOBS=3`` at commit
8d45164. Every port arc lay within 3.3 ps of the block's own timing, but
``make views-stack`` failed: the report hop read -32.3 ps of setup at SS on
the views (K11b, run V7: +91.3 ps). The ``rpt_in_ready`` clock-to-output arc
was 400.4 ps at SS (K11b: 312.3 ps) and the ``rpt_out_ready`` setup arc
240.4 ps (K11b: 208.5 ps). The link's ``in_ready`` register sits 283 um north
of its south pin on both layouts, with the same chain of buffers, but on K13
the 100 um segment from ``place16701`` to ``wire1641`` carries 25.9 fF (K11b:
10.7 fF), and the two buffers at its ends take 129.2 and 95.3 ps at SS
(K11b: 91.8 and 43.7 ps). On both layouts the hop on the views read the sum
of the block's own port slacks at SS, to ``rpt_in_ready`` and from
``rpt_out_ready``, less 153 ps: 195.0 + 49.4 ps on K11b and 111.3 + 13.0 ps
on K13.

4. K13b: threshold swaps on the port paths
==========================================

Commit 056d663 adds ``flow/eco_ports.tcl`` to the slew stage, after its SS
session: while the two port slacks sum to under 210 ps at SS, every cell on
the worst path of each half takes the next faster threshold, which keeps
footprints and wires. K13b is K13's folder, copied, with ``make gds`` run
at commit 056d663 in a clone, which rebuilt the slew stage and everything
after it (04:37 to 04:45). ``eco_ports.tcl`` swapped 18 cells to SLVT in
two rounds, 14 of them in the first (the ``in_ready`` register, its
inverter, the four buffers to the pin, and the input buffer and logic of
``rpt_out_ready`` into ``out_data``): the slacks went from 111.3 and 13.0 ps
to 168.1 and 47.8 ps, a sum of 215.9 ps, with setup +4.7 ps inside the
block. Hold at FF through the 18 cells is at least 5 ps (worst hold 9.3 ps
at FF), and the SS and FF slew sessions swapped nothing.

5. Sign-off of K13 (run X29)
============================

Run X29 was ``make signoff`` on K13's folder in the build clone at commit
8d45164, which rebuilt no stage. The sign-off command passed size (161,746
cells of the 340,000 planned), structure, bench, design, equiv, coverage,
grid, placement, mutants, DRC, gate simulation, macros, rtl, crossings,
power, LVS, parasitics, electrical, slack, corners, IR, constrained,
exceptions and sdc, and failed clocks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4431 s
         fail slew/func/TT: 68.363 ps (at most 60), u_selector/record_mask[41]$_DFFE_PP_/CLK; 85 of 19499 pins over
         fail slew/shift/TT: 68.363 ps (at most 60), u_selector/record_mask[41]$_DFFE_PP_/CLK; 85 of 19499 pins over

The kernel then stopped the sign-off command for lack of memory, before
routing, levels, goals, faults and record, while the sign-off of K13b ran
beside it; the own checks did not run. The 85 pins hang on delay buffers of
the early leaves: ``clkbuf_leafdelay_575``, a BUFx4f at the low threshold,
drives 32 ``record_mask`` registers of the selector over 11.9 fF of wire.
The tree stage's estimates gave 61.1 ps there (14 pins over 60 ps), and the
routed wires 68.4 ps. K11b's worst was 54.8 ps.

6. Views of K13b (run V9)
=========================

Run V9 wrote the views of K13b with ``make views VIEWS_JOBS=3`` at commit
056d663 and timed them with ``make views-stack``. Every port arc lay within
3.3 ps of the block's own timing. The stack passed: the report hop read
+58.7 ps of setup at SS and +167.7 ps of hold at FF, the ring hop +4,506.0
and +74.1 ps, and the 16 scan hops +9,520.9 and +70.8 ps. The sum of the two
port slacks less 153 ps predicted +62.9 ps for the report hop.

7. Clock pin slew: threshold swaps and the tree stage
=====================================================

Threshold swaps of the drivers of every clock pin above 55 ps at TT, tried
on K13b's slew database with a session that was not committed, took three
delay buffers to SLVT and left 20 pins above 60 ps (worst 62.6 ps), so the
routed database cannot be mended without new cells. Commit 9f45534 builds
the last buffer of each delay chain, which drives the registers, as a
BUFx6f. Its tree stage, run on K13's placement in a copy of the folder
(K13d), gave the following slews at TT on the placement estimates, read by
the same session on both trees.

=================== ============= ============= ======================================
Tree                Over 55 ps    Over 60 ps    Worst
=================== ============= ============= ======================================
K13                 95            14            61.1 ps, ``record_mask[41]``
K13d                0             0             44.8 ps, ``record_mask[41]``
=================== ============= ============= ======================================

K13d's tree added 703 delay buffers in its two rounds (K13: 693), and its
port registers lay within 20.1 ps of the mean (K13: 19.3 ps). Its global
route ended with setup and hold repaired, and its detailed route was
stopped by the kernel for lack of memory while run X30 ran beside it; it
has not been routed or signed off.

8. Sign-off of K13b (run X30)
=============================

Run X30 was ``make signoff`` on K13b's folder in its build clone at commit
056d663, which rebuilt no stage. The sign-off command ended as follows
(five lines of the run).

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4066 s
         fail slew/func/TT: 68.363 ps (at most 60), u_selector/record_mask[41]$_DFFE_PP_/CLK; 85 of 19499 pins over
         fail slew/shift/TT: 68.363 ps (at most 60), u_selector/record_mask[41]$_DFFE_PP_/CLK; 85 of 19499 pins over
   PASS  routing      6 of 6 items passed, 5004 s
   SIGNOFF FAIL pmi (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +4.7 ps at func SS and hold +9.3 ps at FF in both
modes (the worst hold at the write data of ``u_sum_sram``, an SRAM pin,
with the check margin), 123.6 mW at TT on the workload, the worst signal
slew 304.0 ps at SS (``u_covariance_unit/place10301/A``) and 293.1 ps at
FF. The 85 clock pins are K13's; the port swaps changed no clock cell.

The own checks then ran in order. check-floorplan passed (16 chains, 19,483
scan flops), check-design passed (utilization 52.98%, SLVT 1.04% by count,
middle band 43.16%), check-clock passed (clk_core 267.1 to 309.3 ps with a
skew of 42.2 ps at SS, 217.9 to 247.9 ps and 30.0 ps at TT, 190.8 to
221.7 ps and 31.0 ps at FF; clk_ring 206.4 to 223.0 ps at SS), and
check-clock-aim passed (310.3 ps and 32.9 ps at SS on the tree stage's
estimates, 309.5 ps and 42.8 ps routed before the ECO). check-timing had
passed func at SS (setup +4.7 ps, hold +26.0 ps) and TT (+64.8 ps, +17.2
ps) when the session ended; its four other sessions, stack-timing,
scan-sim, fourstate and hops did not run.

9. K13d: routing and views (run V10)
====================================

K13d's folder held the tree stage of commit 9f45534 and its global route
(section 7): setup +9.64 ps and hold +8.18 ps after repair (26 buffers, 12
hold buffers), with no overflow on any layer. ``make gds`` in a build
clone at commit ce0f4ef, whose stage stamps equal those of 9f45534, began
at the detailed route and ran every later stage, with no step by hand, on
8 threads from 06:58 to 08:05 by the machine's clock.

============================ ========= ===================================================
Stage                        Ended     Figures from the stage's log
============================ ========= ===================================================
Detailed route, filler       07:21     0 violations, 25.2 GB peak, 24 min
ECO                          07:59     setup -7.06 ps and hold -0.32 ps on the routed
                                       extraction (``u_estimate_buffer.word_tone_q[5]``);
                                       +9.42 ps after threshold swaps; 2 clock gates
                                       moved, 1 copied (28 registers, 66.1 ps of clock
                                       slew at SS), 1 tie-low copy, 18 hold buffers; full
                                       reroute from the guides, 23 min, 24.8 GB peak, 0
                                       violations; then clk_core 265.1 to 306.5 ps, skew
                                       41.4 ps at SS, no skew swap, setup +9.3 ps, hold
                                       +9.8 ps, shift hold 13.3 ps with nothing to slow
Slew and port step           08:05     port step: 26 cells to SLVT in four rounds, the
                                       two report port slacks at SS from 106.4 and 14.2
                                       ps to 162.3 and 49.0 ps (sum 211.3 ps); 1 swap at
                                       SS (``u_covariance_unit/place10290/A``, 313.9 ps),
                                       none at FF; setup +7.6 ps at SS, hold at least
                                       16.2 ps at FF through the 27 swapped cells
Final, stream                08:05     ``6_final.odb``, SPEF, netlist and GDS
============================ ========= ===================================================

A session on the final database and the flow's SPEF, with the TT libraries
and the ``func`` constraints (not committed; the same reading as section
7), put no clock pin over 55 ps at TT: worst 50.9 ps at
``u_selector/record_mask[41]``, of 19,509 clock pins. The routed slew is
6.1 ps over the tree stage's estimate at the same pin (44.8 ps).

Run V10 wrote the views of K13d with ``make views VIEWS_JOBS=3`` at commit
ce0f4ef, beside sign-off run X31, and timed them with ``make
views-stack``. Both passed. Every port arc lay within 3.5 ps of the
block's own timing (setup of ``rst_core_n`` in ``shift`` at SS). The
stack's worst slacks are given in the following table.

========================= ============ ============ ============ ============
Hop                       Setup SS     Setup FF     Hold SS      Hold FF
========================= ============ ============ ============ ============
Report, ``func``          +53.7 ps     +343.8 ps    +291.7 ps    +160.8 ps
Ring, ``func``            +4,500.2 ps  +4,666.3 ps  +150.2 ps    +77.4 ps
Scan 0 to 14, ``shift``   +9,494.4 ps  +9,721.8 ps  +206.5 ps    +89.4 ps
Scan 15, ``shift``        +9,728.9 ps  +9,825.6 ps  +128.5 ps    +66.9 ps
========================= ============ ============ ============ ============

The sum of the two report port slacks less 153 ps predicted +58.3 ps for
the report hop, 4.6 ps above the views' figure.

10. Sign-off of K13d (runs X31 and X31b)
========================================

Run X31 was ``make signoff`` in K13d's build clone at commit ce0f4ef. It
rebuilt no stage, and the sign-off command printed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3977 s
   PASS  electrical   13 of 13 items passed, 2814 s
   PASS  routing      6 of 6 items passed, 4948 s
   SIGNOFF PASS pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report gives setup +7.64 ps at func SS (``est_tone[4]`` into
``u_estimate_buffer.word_tone_q[4]``), +64.6 ps at TT and +94.2 ps at FF,
and hold +9.84 ps at FF (inside the determinant unit), +26.3 ps at SS and
+17.1 ps at TT; shift setup +754.9, +815.4 and +850.8 ps. The worst clock
pin slew is 50.9 ps at TT and the port register skew 17.2 ps. Power is
123.9 mW at TT with 1.59 mW of cell leakage, the static IR drop 0.85% on
VDD, and the wire 1.25 m on 1,716,820 vias. The mutants check caught 90%
of all mutants and 80% of the control mutants, and left the survivors
that the README lists.

Of the own checks that ``make signoff`` runs after the command, all passed
but check-floorplan, which printed:

.. code-block:: text

   FLOORPLAN FAIL: utilization 53.0% above 53%
   FLOORPLAN CHECK FAILED: 1 rules broken

It held the final database to the bound of the placed design, and the
final database holds 53.003%. Commit 99092cc holds the final database to
the specification's routed bound of 55% (``CHECK_UTILIZATION_MAX``, which
``make signoff`` sets), and the check fails on the same database with the
bound at 53% and at 52.9%. Run X31b ran every own check of ``make
signoff`` on the same folder at commit 99092cc, by their make targets and
not by ``make signoff``, whose sign-off command had already run. All
passed: check-floorplan at 53.00% of at most 55% (middle band 42.7%),
check-design 53.00% and SLVT 1.04%, check-clock and check-clock-aim with
X31's figures (README, own checks), check-timing, stack-timing, scan-sim,
fourstate and hops.

11. K14: ``make gds`` from an empty folder
==========================================

Run K14 was ``make gds`` in an empty build folder at commit ce0f4ef, on 8
threads from 09:08 to 11:19 by the machine's clock, while X31 ran. Its
results were compared with K13d's by ``cmp`` and, for the stream, by a
comparison of the GDS records (not committed):

============================ ================================================
File                         Against K13d
============================ ================================================
``1_synth.v``                equal byte for byte
``6_final.def``              equal byte for byte
``6_final.v``, ``6_final_pg.v`` equal byte for byte
``6_final.spef``             differs only in its ``*DATE`` line
``6_final.gds``              30,170,116 records each; only the time stamps of
                             the library record and of 148 structure records
                             differ
============================ ================================================

So ``make gds`` at commit ce0f4ef rebuilds K13d's layout from an empty
folder in one run, with no step by hand.

``runs/K13d-layout.png`` and ``runs/layout.png`` are K13d's stream, drawn
by ``flow/gds_image.py`` with the platform's layer properties.

12. Sign-off of K14 (run X32)
=============================

Run X32 was ``make signoff`` in K14's build clone at commit 99092cc, from
15:55 to 18:02 by the machine's clock, with the model draws of run N2
beside it at the lowest priority. It rebuilt no stage. The sign-off
command printed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3960 s
   PASS  routing      6 of 6 items passed, 4812 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals X31's but the bench's run time (34.1 s
against 33.7 s), and ``runs/signoff.csv`` is its ``--record``. Every own
check after the command passed, and its log holds no failure:

.. code-block:: text

   FLOORPLAN PASS: utilization 53.00% (at most 55.0%)
   FLOORPLAN CHECK PASSED
   DESIGN CHECK PASSED
   TIMING func SS: setup +7.6 ps, hold +26.3 ps, 0 hold endpoints under 5.0 ps
   TIMING shift FF: setup +850.8 ps, hold +13.3 ps, 0 hold endpoints under 5.0 ps
   STACK PASS: every hop has positive setup and hold slack
   SCAN PASS 16 chains, 19483 flops, 8666 shifts, 0 failures
   FOURSTATE elaborated: PASS 2003 core and 379 ring samples, 0 unknown
   HOPS PASS

check-clock and check-clock-aim printed the figures of X31 at every
corner (README, own checks).
