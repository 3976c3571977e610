.. ============================================================================
.. K16-elimination-build.rst  Builds of the elimination lane from empty folders
.. ============================================================================

==================================================
K16 and K17: Builds of the Elimination Lane
==================================================

1. K15: placement of commit c814480
===================================

K15 ran ``make gds`` in a fresh clone at commit c814480, the first commit
of the elimination lane (Oldcastle-PMI Precoder Search Engine, sections
3.6 to 3.8), with ``build/`` a link to an empty folder, at 8 threads.
Synthesis gave 32,748 um2 with the SRAMs and 147,033 cells (run S19;
K13: 35,861 um2). Placement ended at 20:31 with setup repair unable to
close (RSZ-0062):

.. code-block:: text

   tns max -212641.11                    (before setup repair)
   tns max -76752.85
   -156.19   slack (VIOLATED)            first_top[8] to scaled_im[78]

A timing session on the placed database sorted the failing endpoints by
group, as the following table gives.

============================================== =========== ======================================
Endpoints                                      Worst (ps)  Cause
============================================== =========== ======================================
Scaled entries of both steps                   -156.2      shift, sticky mask and range compare
                                                           built from the binary leading one,
                                                           which drove 96 loads through five
                                                           buffers
Leading one of step 1                          -86.2       priority chain over 41 bits
Exponent sum of step 2                         -74.8       leading one and an adder in one cycle
Product trees (one slice)                      -42.4       31 rows in one carry-save tree
Back end, q                                    -33.3       the half's z selected by a pipeline bit
                                                           into the multipliers
Gram unit                                      -90.2       unchanged RTL, left unrepaired while
                                                           the repair worked on the above
============================================== =========== ======================================

K15 was stopped after placement. Commit dc48a89 finds the leading one by a
six-level suffix OR and decodes from it, in the same cycle, the one-hot
bit, the shift window and the range, guard and sticky masks
(``lane_scale_control``), held in kept copies for the scaled values. Each
product reduces its rows in two trees to two kept pairs of words, and
adds the four words in the sum stage. The back end takes z, the exponent
step and det of the layer's half a cycle before their use. The lane's
outputs are unchanged, bit for bit, on the datapath bench's 3,000
hypotheses.

2. K16: build of commit dc48a89
===============================

K16 ran ``make gds`` in a fresh clone at commit dc48a89, with ``build/`` a
link to an empty folder, at 8 threads, with no step by hand.

The stages ended at the times in the following table (by the machine's
clock, from 20:36).

============================ ========= ===================================================
Stage                        Ended     Figures from the stage's log
============================ ========= ===================================================
Synthesis, floorplan         20:38     32,340 um2 with the SRAMs, 140,206 cells
Placement                    21:04     153,793 instances; before setup repair -78.57 ps
                                       (TNS -2,689.71 ps), after it -0.73 ps (TNS -1.34
                                       ps), hold +14.45 ps; 34,498 um2, 47% of the core
Clock tree, hold             21:12     1,120 hold buffers; setup -0.75 ps, hold +15.04 ps
Global route                 21:19     setup +8.68 ps, hold +10.38 ps, no overflow
Detailed route               21:42     21 min 34 s, 23.0 GB peak, no violation
ECO, slew, final, stream     22:23     ``make gds`` took 1 h 47 min
============================ ========= ===================================================

The ECO read +7.56 ps of setup and +5.21 ps of hold on its first
extraction. It moved one clock gate to its registers, copied one, gave 15
tie cells copies and routed the design again from its guides (38 nets
changed). Its second extraction read worse:

.. code-block:: text

   setup -23.2 ps (SS), hold +10.3 ps (FF)
   clk_core 259.2 - 300.2 ps, skew 41.0 ps at SS; 1 hold swap

The slew stage's port step swapped 10 cells, and left the report hop's
``rpt_out_ready`` path at -4.1 ps of setup at SS (port slacks summing to
251.5 ps), with no other endpoint below it. The flow had no step that
repairs setup after the reroute.

3. X34: sign-off of K16
=======================

X34 ran ``make signoff`` on K16's folder at commit dc48a89 (reports
outside the build folder). The bench took 75 s, and lock, size, structure,
bench, design, coverage, equivalence, placement, crossings, grid, mutants,
drc, gatesim (24 of 24 runs) and macros passed. The run ended with the
session before its verdict, so no report of it is kept. Two checks had
failed or were bound to fail:

- ``rtl``: 44 registers unmatched in the netlist, each a bit of
  ``determinant_exponent[0][*]`` or ``determinant_mantissa[0][*]`` in
  ``lane_backend``, whose half was chosen by a variable index, so that
  synthesis named the registers after the merged write.
- ``slack``: the -4.1 ps above.

Commit e91fc25 writes each half's registers in a generate loop with
constant indices (same outputs on the datapath bench and the four-state
run), and adds ``flow/eco_setup.tcl`` to the slew stage after the port
step. It swaps every cell that drives a point of a path below +5 ps at SS
to the next faster threshold, and hands its swaps to the FF hold check. On
K16's database it took setup from -4.1 to +4.6 ps in 38 swaps, and hold at
FF through the swapped cells stayed at or above +23.2 ps.

4. K17: build of commit e91fc25
===============================

K17 ran ``make gds`` in a fresh clone at commit e91fc25, with ``build/`` a
link to an empty folder, at 8 threads, with no step by hand. It took 2 h 25
min. The stages ended at the times in the following table (from 14:31).

============================ ========= ===================================================
Stage                        Ended     Figures from the stage's log
============================ ========= ===================================================
Synthesis, floorplan         14:34     32,324 um2 with the SRAMs
Placement                    15:07     before setup repair -111.28 ps (TNS -3,164.31 ps),
                                       after it -1.00 ps (TNS -1.92 ps), hold +14.45 ps;
                                       34,477 um2, 47% of the core
Clock tree, hold             15:20     1,294 hold buffers; setup -35.11 ps, hold +15.00 ps;
                                       35,076 um2, 48% of the core
Global route                 15:30     616 cells resized, 26 hold buffers; setup +9.74
                                       ps, hold +10.01 ps, no overflow
Detailed route               15:59     27 min 27 s, 23.0 GB peak, no violation
ECO                          16:45     first extraction +21.40 ps, hold +1.69 ps; 12 tie
                                       copies, 56 nets changed, full reroute; second
                                       extraction +21.5 ps, hold +9.3 ps after 2 hold swaps
Slew stage, final, stream    16:56     15 port-path swaps, no setup swap; +26.5 ps at SS
============================ ========= ===================================================

The second extraction read clk_core at 258.5 to 306.2 ps with a skew of
47.7 ps at SS, so the skew step swapped nothing. The port step began at
rpt_in_ready 185.0 ps and rpt_out_ready 21.9 ps (sum 206.9 ps against
210 ps) and ended at 239.9 and 64.5 ps. No endpoint was under the setup
step's aim of +5 ps, so ``eco_setup.tcl`` ran and swapped nothing.

5. X35 and V11: sign-off and views of K17
=========================================

X35 ran ``make signoff`` at commit e91fc25 on K17's folder (reports
outside the build folder). It rebuilt no stage, and the sign-off command
ended in SIGNOFF PASS after 1 h 25 min:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2712 s
   PASS  rtl          7 of 7 items passed, 840 s
   SIGNOFF PASS pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The setup slack at SS is +26.5 ps (``u_accumulator/half_q[18]`` to the
write data of ``u_wide_sram``), and hold +9.3 ps at FF (into
``u_sum_sram``); both rest on the SRAM's typical-only view. The testbench's
twelve runs took 19.5 s of simulation. The mutants check caught 26 of 30
and 16 of 20, with two survivors in the elimination that the README lists.
The rtl check notes that 27 of 52,681 compare points, all in the back
end's determinant registers, rest on 20,000 random cycles and not on a
proof.

Of the own checks that ``make signoff`` runs after the command,
check-design failed:

.. code-block:: text

   DESIGN FAIL: utilization 47.62% outside 51% to 55%

The routed cell area is 20,787 um2 and the SRAMs take 14,045 um2 of the
73,705 um2 core. K13d, with the lane of commit 603abde, filled 53.00% of
the same core. The elimination lane synthesizes to 3,537 um2 less (32,324
against 35,861 um2), and the outline is frozen, so the routed design lies
below the window that the outline was derived for. No cell was added to
raise the figure, and the check's bound is unchanged. The item stands in
``signoff/pending``.

The other own checks passed in the same run, as the following table
gives.

======================= ===================================================
Check                   Result
======================= ===================================================
check-floorplan         pass, utilization 47.62% (at most 55%), 16 chains
check-clock             clk_core 258.5 to 306.2 ps, skew 47.7 ps at SS
check-clock-aim         308.0 ps, 38.4 ps on the tree's estimates at SS
check-timing            setup +26.5 ps (func SS), hold at least +9.3 ps
stack-timing            report hop +153.5 ps (SS setup), +153.2 ps (FF hold)
scan-sim                16 chains, 16,851 flops, 0 wrong or unknown bits
fourstate               2,003 core and 379 ring samples, 0 unknown
hops                    chain 2 cycles, ring 3 cycles, sums pass
======================= ===================================================

V11 ran ``make views VIEWS_JOBS=2`` and ``make views-stack`` on K17 beside
X35. Every port arc of the 12 Liberty views lies within 2.7 ps of the
block's own timing (``rpt_in_valid`` setup at SS, 199.5 against 196.8 ps),
and the two-instance stack meets setup and hold at SS and FF in both modes,
as the following table gives.

=============== ================ ==============
Hop             Setup at SS (ps) Hold at FF (ps)
=============== ================ ==============
Report (func)   +151.1           +154.8
Ring (func)     +4,531.7         +110.0
Scan (shift)    +9,507.6         +87.0
=============== ================ ==============
