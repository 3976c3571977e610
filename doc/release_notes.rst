.. ============================================================================
.. release_notes.rst      Release notes of pmi
.. ============================================================================

===========================
Oldcastle-PMI Release Notes
===========================

1. Repairs after release 1.0.1
==============================

The RTL and constraints after release 1.0.1 mend three faults of that
release, replace the lane's arithmetic (section 1.3) and give the SRAM's
checks their margin. They are not a release, and release 1.0.1 stays the
last release.

Layout K17 lays out the RTL of commit e91fc25 on the frozen outline of
194.13 x 386.10 um with ten ``fakeram_256x128`` SRAMs and 130,325 cells in
the sign-off count (140,045 synthesized, 143,653 placed). ``make gds``
built it from an empty folder in 2 h 25 min with no step by hand (record
K16).

1.1 Sign-off verdict
--------------------

Run X35, ``make signoff`` at commit e91fc25 on K17's folder, rebuilt no
stage and ended in **SIGNOFF PASS** (28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge).
Every own check that it runs after the command passed but check-design,
which found the routed utilization at 47.62% of the frozen core, below the
window of 51% to 55% (section 1.4). K17 is therefore not signed off by the
specification's definition. ``runs/signoff.csv`` holds the figures of
X35's report.

The main figures of X35 on K17, beside X31 on K13d (commit ce0f4ef, the
lane of commit 603abde), are listed in the following table.

==================================== ========================================= =========================================
Figure                               X35 on K17                                X31 on K13d
==================================== ========================================= =========================================
Setup, func SS, 941 ps               +26.5 ps (estimate, at ``u_wide_sram``),  +7.6 ps (``est_tone[4]`` to
                                     shift mode +752.7 ps                      ``word_tone_q[4]``), shift mode +754.9 ps
Hold, every mode and corner          +9.3 ps at FF (estimate, at               +9.8 ps at FF, +26.3 ps at SS,
                                     ``u_sum_sram``), +20.9 ps at SS, +14.4    +17.1 ps at TT
                                     ps at TT
clk_core at SS, latest and skew      306.2 ps, 47.7 ps, no skew swap           306.5 ps, 41.4 ps, no skew swap
Clock-pin slew at TT                 48.0 ps worst, none over 60 ps            50.9 ps worst, none over 60 ps
Signal slew, worst                   293.5 ps at SS, 301.9 ps at FF            301.8 ps at SS, 299.3 ps at FF
Routing, DRC, LVS                    0 opens, shorts or rules on 145,210       0 opens, shorts or rules on 178,968
                                     nets; pass                                nets; pass
Static IR drop, VDD and VSS          0.90%, 1.02%                              0.85%, 0.84%
Power at TT, cell leakage            121.4 mW, 1.54 mW                         123.9 mW, 1.59 mW
Utilization                          47.62% (below 51%)                        53.00%
Views (port arcs), report hop        within 2.7 ps; +151.1 ps at SS (V11)      within 3.5 ps; +53.7 ps at SS (V10)
==================================== ========================================= =========================================

Layout K13d passed sign-off in runs X31 and X32. Its lane, that of commit
603abde, still chose a wrong rank or beam on some channels at 30 to 40 dB
SNR per element, so it is not a layout of the present RTL.

1.2 Hand-off views
------------------

Run V11 wrote the views of K17 with ``make views VIEWS_JOBS=2`` at commit
e91fc25, beside X35, and ``make views-stack`` timed two instances on them.
Every port arc lies within 2.7 ps of the block's own timing, and the stack
meets setup and hold at SS and FF in both modes: the report hop +151.1 ps
of setup at SS and +154.8 ps of hold at FF, the ring hop +4,531.7 and
+110.0 ps, the scan hops +9,507.6 and +87.0 ps (record K16, section 5).

1.3 Changes
-----------

- Lane arithmetic (Oldcastle-PMI Precoder Search Engine, sections 3.6 to
  3.8). The lane forms each layer's SINR from the Schur complement of the
  other layers, by division-free Gaussian elimination in two halves of two
  pivot steps on 20-bit entries, each step rounded once at the scale of
  the complement that it leaves. The 16-bit minors and determinant are
  gone, and with them the rounding estimate W and its rules. On release
  1.0.1, rank-one channels at high SNR chose rank 3 or 4 (H = 16000 on
  every element with NOISE 64 gave rank 4, h = 87, MI 255 on each layer),
  because the determinant and minors fell to a few LSB of rounding; two
  repairs that kept them (commits 37b1924 and 603abde) still chose wrong
  ranks or beams on some channels at 30 to 40 dB. On the 42,000 channels
  of run N3 no choice loses more than a quarter bit where release 1.0.1
  lost no more, none takes a higher rank at that cost, and no layer lies
  more than 7.4 LSB above MMSE. The lane's latency is 40 cycles (33 in
  release 1.0.1). The block synthesizes to 32,324 um2 with the SRAMs in
  K17, against 35,861 um2 in K13d.
- Status crossing. After its own reset the ring side acknowledges the
  first status request without a copy, so ``STATUS`` never shows counts
  held from before or during a ring reset. ``STATUS`` and ``STATUS1`` read
  0 for up to 160 core cycles after a ring reset.
- Selector. SRAM 8 is read, and group members compared, only once a
  candidate was taken, so a report whose mask allows nothing no longer
  reads SRAM 8 from the power-up value of ``best_index_q`` and no longer
  fires ``sum_read_in_range``.
- Constraints. Both mode SDCs derate the setup and hold checks of
  ``fakeram_256x128`` by 10%, as the specification budgets for its
  typical-only view, in addition to its delays.
- Flow. Placement holds the report link's cells in a region below the
  north SRAM band during global placement, and the tree stage's level-2
  balance rounds its buffer counts down.
- Flow, the tree stage. The last buffer of each early leaf's delay chain,
  which drives its registers, is a BUFx6f.
- Flow, after the ECO. The ECO gives the loads of a tie cell that lie more
  than 30 um from it a copy of the cell at their centre, and a new slew
  stage swaps the drivers of nets above 310 ps to a faster threshold, at
  SS and then at FF, each corner alone, swaps the cells of the report
  hop's two worst port paths while their slacks at SS sum to under 210 ps,
  swaps every cell on a path still under +5 ps of setup at SS to a faster
  threshold, and checks hold at FF through each swapped cell.
- Own checks. ``make signoff`` runs check-floorplan on the final database
  with the routed utilization bound of 55%; the placed design keeps the
  bound of 53%.

1.4 Open items
--------------

- The routed utilization of K17 is 47.62% of the frozen core, below the
  window of 51% to 55% (Oldcastle-PMI Precoder Search Engine, section
  10.1), so check-design fails and the item stands in ``signoff/pending``.
  The outline was derived from the cell area of the lane that the
  elimination replaced, which was 3,537 um2 larger at synthesis.
- The mutants check leaves two survivors in the elimination besides the
  survivors of release 1.0.1 (README, known weaknesses).
- The equivalence check does not apply across the lane repairs, which
  change outputs on purpose. Against commit dc48a89 it leaves 48 register
  inputs of the back end unproven on commit e91fc25 (README, known
  weaknesses).
- The report hop's aim in the slew stage rests on the sum of two port
  slacks less 153 ps, which both K13b and K13d showed, and not on a timing
  of the hop inside the flow.
- The tree stage has no aim for clock pin slew below the sign-off limit;
  its estimates read 6.1 ps under the routed slew on K13d.
- The saturation of a scaled entry at 2^19 - 1 (Oldcastle-PMI Precoder
  Search Engine, sections 3.6 and 3.7) changes no MI on any input tried, so
  no test would see it removed.
- The weaknesses of section 2.4 stand, but for the clock-pin slew of 58.8
  ps, which is 48.0 ps on K17.

2. Release 1.0.1
================

Release 1.0.1 of ``pmi`` is the commit tagged ``v1.0.1``. It rebuilds the
block with one ``make`` from an empty folder, with margin in the clock tree
and hold; it changes no RTL, target or locked limit. Its layout is K9,
built by ``make gds`` in a fresh clone of commit 77aa69c with an empty
build folder, in 4 h 38 min with no step by hand (record K9). ``make
signoff`` ran on the same folder in the next session (run X26, commit
03731dd), which the specification allows where one session cannot hold
both; every content stamp was equal, and it rebuilt no stage. Commit
03731dd and the tag differ from 77aa69c only in records, documents and the
picture, so their stage stamps are K9's. The RTL is that of commit c364a67
(synthesis S18, the netlist of one checksum from the same inputs), on the
frozen outline of 194.13 x 386.10 um with ten ``fakeram_256x128`` SRAMs and
159,339 cells in the sign-off count (170,535 synthesized, 173,142 placed).

2.1 Sign-off verdict
--------------------

Run X26, ``make signoff`` at commit 03731dd on K9's folder, ended in
**SIGNOFF PASS** (28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge) and exited with status 0 after
every own check. The figures that it recorded are in ``runs/signoff.csv``.
The main figures are listed in the following table, beside release 1.0's.

==================================== ========================================= ================================
Figure                               X26 on K9 (1.0.1)                         X25 on K5 (1.0)
==================================== ========================================= ================================
Setup, func SS, 941 ps               +19.3 ps (estimate, at ``u_wide_sram``),  +15.5 ps, shift mode +754.3 ps
                                     shift mode +786.6 ps
Hold, every mode and corner          +9.3 ps at FF (estimate, at               +3.8 ps at FF, +18.6 ps at SS,
                                     ``u_sum_sram``), +27.6 ps at SS, +18.4    +13.5 ps at TT
                                     ps at TT
clk_core at SS, latest and skew      314.8 ps, 43.3 ps, no skew swap           341.0 ps, 77.2 ps, 36 swaps
Clock-pin slew at TT                 58.8 ps worst, none over 60 ps            54.7 ps worst, none over 60 ps
Routing, DRC, LVS                    0 opens, shorts or rules on 174,699       0 opens, shorts or rules on
                                     nets; pass                                178,095 nets; pass
Static IR drop, VDD and VSS          0.90%, 0.80%                              0.78%, 0.75%
Power at TT, cell leakage            122.3 mW, 1.58 mW                         121 mW, 1.57 mW
==================================== ========================================= ================================

Timing figures of paths into or out of an SRAM are estimates, because the
kit has a typical view only of ``fakeram_256x128``. Both worst paths of X26
end at an SRAM's write data, and X26 took the SRAM's setup and hold times
without the 10% that the specification budgets, which takes about 5 ps
from each (hold about +4.3 ps).

Every own check of ``make signoff`` passed in the same run, after the
sign-off command: check-floorplan, check-design (utilization 52.32%, SLVT
0.87%), check-clock (clk_core skew 43.3 ps at SS, insertion at most 314.8
ps), check-clock-aim (318.2 ps and 38.9 ps on the tree stage's estimates,
315.2 ps and 43.8 ps routed before the ECO, at SS), check-timing (hold at
least +9.3 ps in both modes at every corner, no endpoint under 5 ps),
stack-timing, scan-sim (16 chains, 19,286 flops), fourstate and hops.

2.2 Hand-off views
------------------

``make views VIEWS_JOBS=6`` and ``make views-stack`` ran on K9's folder as
run V5. Every port arc lies within 3.0 ps of the block's own timing (limit
5 ps), and the two-instance stack meets setup and hold on the report hop
(+46.9 and +140.3 ps), the ring hop (+4,515.2 and +125.5 ps) and the 16
scan hops (+9,471.1 and +87.9 ps). Oldcastle-PMI Integration gives the
figures of V5 and X26. The views are not committed, and sign-off does not
judge them.

2.3 Changes since release 1.0
-----------------------------

The flow changes are listed in record K8:

- Synthesis gives one netlist from the same inputs (run S18: two
  syntheses from empty folders, one checksum), and every stage runs at 8
  threads, which the Makefile sets whatever the caller passes.
- The tree stage drives each long top wire from a driver of its own,
  balances the level-2 inputs, places clock gates at their registers and
  logs the count left more than 10 um away, and restitches the scan chains
  clock net by clock net; clocks are routed on M6 and M7.
- ``make check-clock-aim`` judges clk_core against design aims of 330 ps
  and 70 ps on the tree stage's estimates and on the routed extraction
  before the ECO; ``make check-timing`` judges the flow's hold against 5 ps
  in each mode and corner in a session of its own. ``make signoff`` runs
  both.
- The ECO reads the extraction ahead of the constraints and slows the
  first cell of every hold path under 8 ps in both modes.

2.4 Open items
--------------

No sign-off item is open. The following weaknesses stand at release 1.0.1.

- The ECO stage reroutes every signal net where it changes any net (49 min
  and 24.8 GB on K9, for 8 gate moves and 4 hold buffers). The route of
  the touched nets alone (run K7) is not merged.
- The tree stage leaves a few clock gates just over the ECO's 10 um rule
  after legalization (8 of 829 on K9). The ECO moves them, and the moves
  and its 4 hold buffers made it reroute K9.
- The hold and global-route stages choose the register that the port
  delays count from before wires are loaded; only the ECO reads the ports
  on the extraction.
- The worst clock-pin slew at TT is 58.8 ps against 60 ps.
- The report hop's setup on the views fell from +176.3 ps (K5) to +46.9 ps
  (K9): the clock-to-output arc of ``rpt_in_ready`` grew by 145 ps, with
  its register placed 271 um from the pin (196 um on K5).
- ``make fourstate``'s run of the front-end elaboration prints 17
  assertion failures at the first two clock edges, which the check does
  not judge.
- The mutants, reset and gate-simulation weaknesses listed in the README
  stand unchanged.

3. Release 1.0
==============

Release 1.0 is not a full sign-off by the specification's definition,
which is one ``make signoff`` that builds the block from a clean checkout.
Its layout K5 was built partly by hand, from K2's routed database through
stages run one by one, and no layout built by ``make`` from an empty folder
is signed off yet (record K6). Release 1.0 of ``pmi`` is the commit tagged
``v1.0``. Its layout is K5, the
closure layout on the frozen outline of 194.13 x 386.10 um, with ten
``fakeram_256x128`` SRAMs and 159,339 cells in the sign-off count (170,535
synthesized). The RTL is that of commit c364a67 (synthesis S17), and K5's
stages are those of the committed flow scripts, whose content stamps equal
K5's at the release commit. Commit 1a18dcf, at which the sign-off run
below was made, differs from the release commit only in records and
documents.

3.1 Sign-off verdict
--------------------

Run X25, ``make signoff BUILD=build/k5`` at commit 1a18dcf, ended in
**SIGNOFF PASS** (27 checks passed, and lock, frozen, antenna, rebuilt,
levels, faults and record had nothing to judge). The figures that it recorded are in
``runs/signoff.csv``. The main figures are listed in the following table.

==================================== ================================================
Figure                               X25 on K5
==================================== ================================================
Setup, func SS, 941 ps               +15.5 ps, shift mode +754.3 ps
Hold, every mode and corner          +3.8 ps at FF, +18.6 ps at SS, +13.5 ps at TT
Clock-pin slew at TT                 54.7 ps worst, none over 60 ps
Routing, DRC, LVS                    0 opens, shorts or rules on 178,095 nets; pass
Static IR drop, VDD and VSS          0.78%, 0.75%
Power at TT, cell leakage            121 mW, 1.57 mW
==================================== ================================================

Every own check of ``make signoff`` passed in the same run, after the
sign-off command: check-floorplan, check-design (utilization 52.78%, SLVT
0.86%), check-clock (clk_core skew 77.2 ps at
SS, insertion at most 341.0 ps), stack-timing, scan-sim (16 chains, 19,286
flops), fourstate and hops.

3.2 Hand-off views
------------------

``make views BUILD=build/k5 VIEWS_JOBS=3`` writes the stream, the LEF
abstract, the final netlist, the SPEF of each extraction corner, the pin
table, the SDC of each mode and a late and early Liberty model of each mode
at SS, TT and FF from the final database, one model in each OpenROAD session.
``make views-stack BUILD=build/k5`` times two abutted instances on them. Run
V4 built and checked the views of K5. Every port arc lies within 2.4 ps of
the block's own timing (limit 5 ps), and the two-instance stack meets setup
and hold on the report hop (+176.3 and +102.5 ps), the ring hop (+4,510.3
and +117.7 ps) and the 16 scan hops (+9,501.6 and +65.3 ps). Oldcastle-PMI
Integration gives the pins, budgets, insertion delays and supplies that the
top level needs. The views are not committed, and sign-off does not judge
them.

3.3 Open items
--------------

No sign-off item is open. The following weaknesses stand at release 1.0.

- Hold is +3.8 ps at FF, below the ECO's aim of 5 ps, on an accumulator
  scan hop whose launching register is RVT already. The flow's own STA on
  the final SPEF reads it at +2.0 ps with FF alone loaded. Flat timing at a
  top level can read hold inside a block 4 to 6 ps worse than the block
  alone, so this path has no margin for that, although ``make
  stack-timing`` and the stack on the views pass on the hops.
- Skew on ``clk_core`` at SS is 77.2 ps against the 80 ps limit, after 36
  threshold swaps in the clock skew ECO.
- The ECO stage reroutes every signal net where it inserts cells (41 min and
  24.6 GB on 8 threads for K5). The route of the touched nets alone (branch
  t-eco3, run K7) left 69 markers of the router's checker on K2 and is not
  merged.
- The tree stage still leaves an unsplit clock gate where global placement
  put it. The ECO moves such gates to their registers on the routed
  database instead.
- K5 was built stage by stage with the committed scripts, partly by hand,
  and not from an empty folder. A build from an empty folder (run K6)
  routed cleanly but stopped in the ECO stage with RSZ-0074, in a repair
  that runs only where slew misses remain after the threshold swaps and
  that K2 never needed. The committed flow therefore does not yet rebuild
  a signed-off layout from an empty folder. Synthesis from the same inputs
  gave the same netlist with its internal numbers in another order, so such
  a build differs from K5 in detail.
- The mutants, reset and gate-simulation weaknesses listed in the README
  stand unchanged.

4. Changes since the K2 layout
==============================

- The ECO stage moves each clock gate that lies more than 10 um from the
  centre of its registers to that centre, and copies in two a gate of more
  than 16 registers whose slowest clock pin is over 66 ps at SS. On K2 this
  moved 41 gates, 40 of them the accumulator's sum gates, and copied one
  selector gate (record K5).
- The ECO stage repairs hold below 5 ps instead of 0 ps.
- The ECO stage ends with clock skew and hold repairs by threshold swaps on
  its own extraction of the rerouted database (records K3 and K5).
- The pending list of sign-off is removed, since nothing fails under it.
