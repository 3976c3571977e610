.. ============================================================================
.. S6-carry-save-synthesis.rst  Carry-save arithmetic and mapping study
.. ============================================================================

============================================
S6 to S11: Carry-Save Arithmetic and Mapping
============================================

Run F1's worst setup paths (func SS, -1,077 ps) ran from the determinant's
vector slices into its first sums. In the synthesized netlist these sums
were chains of adders, and the mapped paths held 40 and more cells. Six
syntheses of the full design, with the same constraints and the 941 ps
clock, decided the arithmetic style and the mapping script. Timing in the
first table is on ideal clocks at SS, on the synthesized netlist without
placement, so high-fanout nets are not yet buffered and every figure is
pessimistic by 100 to 500 ps on such nets.

1. Runs
=======

The following table gives the syntheses in the order they were run.

====== ========= ============================================ ========= ========== ===============
Run    Commit    Change                                       Cells     WNS (ps)   Determinant (ps)
====== ========= ============================================ ========= ========== ===============
S5     84cc827   F1 RTL, stock ABC speed script               202,297   -671       -671
S6     a59691a   carry-save sums and slice products           191,928   -655       -655
S7     a59691a   as S6, slice products kept as modules        218,852   -563       -563
S8     48373ac   own script, helpers kept as modules          184,034   -694       -694
S9     48373ac   own script, helpers flattened                179,035   -428       -228
S10    6a5c945   gram sums and normalizer tree                178,126   -265       -265
S11    6a5c945   as S10, ABC area script (``ABC_AREA = 1``)   238,211   0          0
====== ========= ============================================ ========= ========== ===============

S8 ran an earlier copy of ``flow/synth.tcl`` in which the helpers were still
kept whenever their size passed ``SYNTH_MINIMUM_KEEP_SIZE``.

2. Findings
===========

The carry-save trees alone (S6) removed a third of the failing endpoints but
not the worst path. Its report shows why: after the tree, the one carry-
propagate adder of ``add_plus_re`` was mapped as 25 ``MAJx2`` cells in
series.

::

   add_plus_re.reduce/_2540_/Y (XOR2x2_ASAP7_75t_L)     422.2
   _87570_/Y (MAJx2_ASAP7_75t_L)                       457.0
   ...                                                  (23 more MAJx2)
   _87599_/Y (MAJx2_ASAP7_75t_L)                      1449.7
   adj01_re[32]$_DFFE_PP_/D                            1527.8   -632.4 slack

The stock speed script maps each kept module for its longest path and then
recovers area on every shorter path up to that length, so a single long path
in a module turns its prefix adders into ripple chains. Keeping the slice
products as modules of their own (S7) let each be mapped alone, but cost
27,000 cells, since a kept module cannot use its constant operands. The
project's own synthesis script (S8, S9) keeps the ORFS passes and maps with
ABC's Liberty script and the clock period as target. With the helpers
flattened into their units (S9), the determinant improved from -671 to
-228 ps and the minors from -456 to -103 ps. The gram and normalize stages
mapped worse than with the stock script (-428 and -354 ps against -289 and
-109 ps). Their paths are a chain of three compare-and-select steps in the
normalizer and up to four carry-propagate adders in series in the gram's
P and Q sums.

3. Placement
============

S8 and S9 were placed with the flow of run F1 (repair of slew, capacitance
and fanout, no setup repair). The following table compares them with F1's
placement.

====== ====== ========== ============== =========== ==================
Run    From   WNS (ps)   TNS (ps)       Hold (ps)   Cell area (um2)
====== ====== ========== ============== =========== ==================
P4     S5     -1,057     -1,389,647     10.9        41,164
P5     S8     -879       -738,521       12.5        39,098
P6     S9     -620       -631,583       13.6        38,342
P7     S10    -494       -519,275       14.0        38,297
P8     S11    -512       -225,269       n/a         n/a
P9     S10    -299       -227,631       13.2        39,838
====== ====== ========== ============== =========== ==================

P9 is S10 placed with the placer in timing-driven mode
(``GPL_TIMING_DRIVEN = 1``), which took 1 h 17 min on 4 threads against about 20 min without it. It
gains 195 ps of WNS on P7, since the long selector and accumulator wires
are the first ones that it shortens.

P8's figures are from before setup repair. Its setup repair ran 30 minutes
on 2,630 failing endpoints without ending its first pass and was stopped,
so P8 has no database. The area script buys TNS but not WNS, at 60,000
more cells, so the flow keeps ABC's Liberty script.

P6's worst path runs from ``gram/c12_im`` into ``gram/q1``. After S9, the normalizer's comparisons were
rebuilt as a tree (commit e7611b3), and each field of the gram's P and Q sums
became one carry-save sum of picked and conditionally complemented operands
(commit 6a5c945), which is S10. The gram unit alone, synthesized with the same script,
went from -637 ps and 25,603 cells to -294 ps and 23,799 cells. Random
comparison of each rewritten module (determinant, minors, normalizer, gram)
against its previous version, over 200,000 cycles on every output and on the
rewritten registers, found no difference. The comparison tool is not part of
the repository; it reported a deliberately wrong constant in the determinant
and two wrong variants of the gram unit, and was not tried with a wrong
variant of the minors or the normalizer.

4. Where P7 misses
==================

The following table gives the worst slack of each unit in P7, with
placement parasitics at SS.

=================== ========== ===========
Unit                WNS (ps)   Endpoints
=================== ========== ===========
selector            -494       180
determinant         -488       1,238
normalizer          -451       286
minors              -307       362
gram                -296       632
covariance unit     -224       524
estimate buffer     -128       118
report link         -113       69
=================== ========== ===========

The selector's worst path holds 15 buffers on long wires: its cells spread
from 32 to 335 um in height between the sum SRAMs at the south and north
ends, and the accumulator spreads the same way. The lane fills the middle
of the die, from 119 to 343 um.

5. Not checked
==============

The bench and the unit bench were run on each RTL change. The syntheses
were not simulated at gate level and had no sign-off run.
