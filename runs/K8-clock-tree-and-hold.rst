.. ============================================================================
.. K8-clock-tree-and-hold.rst  Repeatable build, clock tree and hold margin
.. ============================================================================

==================================================
K8: Repeatable Build, Clock Tree and Hold Margin
==================================================

1. Cause
========

Release 1.0's layout K5 was built partly by hand, and the one build from an
empty folder, K6, missed the clock limits at SS (record K6). Before a
release build from an empty folder can be signed off, the build must repeat,
the clock tree needs margin below its limits, and hold needs margin above
the 5 ps that a flat top needs. This record gives the runs that found the
causes and tried the fixes. Except for synthesis, all of them start from
K6's placed database (``build/k6/3_place.odb``, commit 1a18dcf), so that
only the tree stage and what follows it differ.

2. Repeatable synthesis (run S18)
=================================

Three syntheses of commit 7895233 into empty folders, two at 4 threads and
one at 8, gave three netlists with three checksums, and so did K2 and K6.
The thread count is therefore not the cause. Every difference lies in the
buffers that the synthesis tool's insbuf pass inserts for wire aliases
(11,187 of them): the same buffers, with the same connections, under other
instance names and in another order. The pass takes the aliases in the
order in which the tool holds them in the module, and that order changed
from run to run on the same inputs.

``flow/netlist_order.py`` now writes the netlist with these buffers in the
order of their output nets, each instance name keeping its place in the
file, so the circuit is unchanged. The three netlists and those of K2 and
K6 all give ``a8f34f72930f24742d943e5627c1fb1c`` after it. Run S18 then ran
``make synth`` at commit 25b3b2e in two fresh clones with empty build
folders, with ``THREADS=4`` on the command line (the Makefile ran both at 8,
its fixed count):

=============================== ==================================== ====================================
File                            Clone 1                              Clone 2
=============================== ==================================== ====================================
Tool netlist (``1_2_yosys.v``)  ``af63d16bf6ec9714b062e11bca15f9f2`` ``3a29ad9a67678c8535648ced5a45733f``
Ordered netlist (``1_synth.v``) ``a8f34f72930f24742d943e5627c1fb1c`` ``a8f34f72930f24742d943e5627c1fb1c``
=============================== ==================================== ====================================

Each stage now runs at 8 threads whatever the caller passes (``override
THREADS := 8``), and the count is part of each stage's content stamp. The
tree stage run twice on K6's placed database at 4 threads wrote the same
database each time: runs C7 and C7b (the tree of the K8a trial) both
``8532574599feb5957d3993aec18aab11``, and runs C12 and C12b (the tree of
commit 7af49d2) both ``b2737ec4fb1e854f4a34623164ff83eb``.

3. K6's late sinks
==================

K6's latest sink at SS, ``u_covariance_unit/estimate[92]`` at 378.8 ps on
the final extraction, was traced through the tree with the routed
extraction and, for comparison, on placement estimates of the tree
stage's database after hold repair (``4_cts.odb``). Its path is given in
the following table.

===================================== =========== ============= =============================================
Stage                                 Routed (ps) Estimate (ps) Note
===================================== =========== ============= =============================================
Port and root buffer                  30.7        31.7
Wire to the level-4 buffer            9.9         11.8          88 um
Level-4 buffer ``clkbuf_4_1``         30.0        35.4          four loads, 75.5 fF routed
Wire to level-3 ``clkbuf_3_3``        **71.6**    35.7          147 um; slew 217.7 ps routed, 115.5 estimated
Level-3 buffer                        49.8        45.8          slow input slew
Levels 2 and 1, wires                 90.4        78.1
Leaf buffer (15 loads, 42.5 fF), wire 38.9        39.6
Clock gate copy (29 registers), wire  50.4        46.9
Arrival                               378.8       330.4
===================================== =========== ============= =============================================

The cause is the top-level net. One BUFx24 at the die centre drove four
wires of 68 to 163 um to the level-3 buffers. Routed, the net had 6,533 ohm
in 24 segments and 66 fF, close to the estimate's length, but its
branches were laid out otherwise than the estimate's tree: the wire to the
north-west level-3 buffer took 71.6 ps against 35.7 ps estimated. Stage by
stage, on the routed extraction before the ECO (a level's spread is the most
skew that it adds), the top level is the largest single term:

=========== ============== ============ ============== ============
Level       K6 estimate    K6 routed    K8a estimate   K8a routed
=========== ============== ============ ============== ============
root        37.9           35.2         48.4           44.4
level 4     56.6 - 71.1    63.4 - 101.8 49.7 - 77.0    52.0 - 88.4
level 3     45.9 - 59.3    52.3 - 71.6  39.5 - 49.6    40.9 - 57.2
level 2     30.0 - 47.4    31.8 - 48.1  28.4 - 42.7    29.3 - 44.7
level 1     22.3 - 37.9    22.2 - 38.3  22.5 - 37.7    22.6 - 39.2
leaf        15.1 - 41.0    15.1 - 41.5  15.0 - 40.5    14.9 - 47.2
gate        17.9 - 51.8    17.9 - 51.6  17.7 - 47.5    17.7 - 51.3
delay       16.7 - 53.7    16.6 - 48.4  16.9 - 45.4    16.8 - 49.8
=========== ============== ============ ============== ============

Stage delays in ps at SS, from a driver's input to its loads' clock inputs
(``make check-clock``, section "stage delays by tree level"). K6 estimate:
``4_1_tree.odb`` on placement estimates; K6 routed and K8a routed: the
routed database on its extraction before the ECO.

4. Tree variants on estimates (runs C7 to C11)
==============================================

Each variant ran the tree stage on K6's placed database with clock gates
placed at their registers (the change of run C6) and the scan chains taken
group by group (section 6). The following table gives clk_core on
placement estimates at SS (the aims are 330 ps and 70 ps).

====== ================================================== ============== ============== ============== ============
Run    Tree                                               SS (ps)        TT (ps)        FF (ps)        Skew SS
====== ================================================== ============== ============== ============== ============
K6     release 1.0's tree                                 282.0 - 333.5  224.5 - 264.5  194.3 - 229.8  51.4
C7     a driver of its own for every wire over 60 um,     275.0 - 338.5  219.5 - 277.6  190.5 - 247.5  63.5
       levels 3 and 4
C8     the same from level 2, wires over 40 um            274.5 - 338.4  220.3 - 277.4  192.5 - 247.2  63.9
C9     drivers of their own at level 4 only               275.8 - 341.2  220.6 - 276.8  191.4 - 243.6  65.4
C10    C9 with gate copies of at most 16 registers        272.8 - 338.2  219.1 - 271.5  191.1 - 236.7  65.3
C11    C7 with early leaves rounded from 11 ps            275.0 - 338.5  219.5 - 277.6  190.5 - 247.5  63.5
====== ================================================== ============== ============== ============== ============

On estimates none of the variants is better than release 1.0's tree: a
driver of its own for each long wire adds the drivers' inputs to the net
above (the root stage went from 37.9 to 48.4 ps) and leaves the short
branches early. Their gain is that each long wire is a net of two pins,
routed as estimated. In C11 the earliest sink is an SRAM clock pin, which
the early leaves do not delay, so the finer padding changed nothing at
either end.

5. Routed trial K8a
===================

K8a is C7 taken through hold repair, global and detailed routing (7 threads
each) and extraction, with the code of the K8a snapshot.

============================ ============ =======================================
Stage                        Wall time    Result
============================ ============ =======================================
Hold, shift hold             10 min       1,542 hold buffers (K6: 4,922)
Global route                 16 min       no overflow; setup +6.1 ps, hold +10.2 ps (SS and FF, global-route wires)
Detailed route               50 min       0 violations
============================ ============ =======================================

On the routed extraction before the ECO, clk_core reads as follows against
K6's routed database before its ECO.

======== ================================ ================================
Corner   K6 (ps)                          K8a (ps)
======== ================================ ================================
SS       284.2 - 379.5, skew 95.3         263.3 - 358.9, skew 95.6
TT       n/a                              217.4 - 300.3, skew 82.9
FF       n/a                              194.0 - 272.8, skew 78.8
======== ================================ ================================

The latest sink came 20.6 ps earlier, but so did the earliest, and the
skew stayed at 95.6 ps. The level-4 stage still spread the sinks by 36.3
ps (52.0 to 88.4 ps): the long wires now route close to their estimates
(88.4 against 77.0 ps), but they differ from one another in length. Both
aims are missed by 29 and 26 ps at SS.

6. Scan chains by clock group
=============================

Placement stitches each chain from south to north through its slice of the
die, so that a chain went from one clock net's registers to another's and
back: on K6's placement 10,153 of the 19,270 hops between scan flops
launched and captured on different clock nets. K5's worst hold paths were
such hops between accumulator sums under different gates. The tree stage
now restitches every chain once the registers hang on their final clock
nets: the same flops and ends, taken clock net by clock net, each net's
flops from south to north and the nets in the order of their centres. On
K6's placement the hops between clock nets fell to 1,885, and the hold
stage of K8a inserted 1,542 hold buffers against K6's 4,922. ``make
scan-sim`` has not yet been run on a restitched netlist; it runs in the
release run.

7. Port reference register and hold
===================================

``make check-timing`` times the final database in each mode and corner in a
session of its own, with the SPEF read ahead of the constraints as sign-off
reads it. It fails on K5 (release 1.0, sign-off hold +3.8 ps), where it
reads +2.0 ps at func FF (``scan_in[2]`` to a scan input) and +0.8 ps at
shift FF (``rpt_out_ready`` to ``u_report_link.own_sent``), both from input
ports.

The port delays of the constraints count from the register nearest the
mean clock arrival, which ``at_mean_arrival`` picks when the constraints
are read. The flow's ECO sessions read the constraints before the SPEF and
loaded SS and FF together, so they picked that register on unloaded nets
and by both corners. On K6's rerouted database the ECO session picked
``u_covariance_unit/add_pair[105]`` (234.1 ps at FF) and a session of FF
alone ``u_accumulator/g_sum[32].sum[0]`` (211.7 ps), so that the port paths
read 22 ps better in the ECO than alone: ``scan_in[9]`` to
``u_accumulator/g_sum[69].sum[14]`` +25.5 ps against +3.1 ps. After K6's 208
skew swaps, a session of FF alone reads func hold at -20.0 ps with 76
endpoints under 5 ps, all from input ports, where the ECO read +1.3 ps.
Sign-off (run X25) picks its register per corner with its own SPEF loaded
first. Read that way on the same database, the two sessions pick
``u_sum_sram/rdata[6]`` (205.5 ps at FF, SS and FF together) and
``u_accumulator/g_sum[51].sum[4]`` (204.7 ps, FF alone), and read the same
port path at -3.1 and -3.9 ps: 0.8 ps apart instead of 22.

The ECO sessions now read the SPEF ahead of the constraints. The clock
ECO's hold swaps slow the first cell of each hold path under 8 ps that has
a slower threshold, which on a path from an input port is the port buffer
or a hold buffer, and a new session ahead of it (``eco_hold_shift.tcl``)
names the cells of the shift-mode paths, which the clock ECO swaps where
setup allows.

8. ECO on K8a
=============

K8a's ECO ran the recipe of the Makefile (7 threads, code of the K8e
snapshot, which has the ECO changes of section 7 and the clock layers M5
to M7): the ECO read setup -0.2 ps and hold -6.6 ps on the extraction of the
routed database, moved the 6 gates that the tree stage had left 10.2 to
12.6 um from their registers, inserted 136 hold buffers and routed the
design again (181 nets touched, all routed again in 51 min, 0 violations,
24.6 GB peak). The shift session found 8.1 ps and changed nothing. On the
second extraction the skew ECO swapped 169 clock drivers (skew 93.7 to 86.1
ps at SS, 264.1 to 357.8 ps), the shift session named one cell, and the
hold swaps slowed four cells (three launching registers and one repeater),
none undone. ``make check-timing``'s sessions on the final extraction read
the following.

======= ========== ============ ============
Mode    Corner     Setup (ps)   Hold (ps)
======= ========== ============ ============
func    SS         +10.8        +25.8
func    TT         +104.0       +16.6
func    FF         +142.2       +8.5
shift   SS         +784.9       +25.7
shift   TT         +834.1       +18.2
shift   FF         +860.2       +8.5
======= ========== ============ ============

Every hold path in both modes at every corner has at least 8.5 ps, above
the aim of 5 ps. The clock does not meet its limits on K8a: the latest
sink stays at 357.8 ps at SS and the skew at 86.1 ps after the skew ECO
(``make check-clock``: fails at SS; 198.3 - 271.8 ps, skew 73.6 ps, at FF
and 222.6 - 299.4 ps, skew 76.8 ps, at TT pass).

On K8a's final netlist, with the chains restitched clock net by clock net,
``make scan-sim`` passed: 16 chains, 19,286 flops, 8,640 shifts, no wrong
or unknown bit. It first stopped because the skew ECO had given clock
gates the RVT threshold (``ICGx5_ASAP7_75t_R``), for which the bench had no
model; the bench now models ICGx2 to ICGx5 in RVT. ``make
check-floorplan`` (16 chains cover 19,286 scan flops) and ``make
check-design`` (utilization 52.31%, SLVT 1.88% by area, middle band
43.43%) passed on K8a's final database.

9. Routed trial K8c
===================

K8c changes three things against K8a, each aimed at a term of section 5:

- Level-2 inputs balanced: every level-2 buffer whose input arrives more
  than 8 ps before the latest gets delay buffers (BUFx4f, one per 23 ps,
  rounded) in front of it, aimed at the latest input of the first round.
  On estimates the 16 level-2 inputs went from 143.6 - 180.6 ps to 174.1 -
  189.9 ps with 15 buffers. A first try that aimed each round at that
  round's latest input overshot twice and moved the inputs 20 ps later;
  it was stopped before routing.
- Leaf buffers BUFx16f and level-1 buffers BUFx24 (BUFx12f and BUFx16f
  before), of the same input capacitance, and early leaves delayed from
  11 ps before the median with the count rounded (15 ps, truncated, before).
- Clocks routed on M6 and M7 only. In K8a the router laid the long top
  wires on M5 (54 to 151 um each, none on M7), at 19.3 ohm per um against
  11.9 and 12.5 on M6 and M7.

It ran the tree stage on K6's placed database (4 threads), then hold,
global and detailed routing (7 threads): 1,548 and 23 hold buffers, no
overflow, setup +10.1 ps and hold +9.9 ps on global-route wires, 0
violations after 52 min (25.1 GB peak). clk_core reads as follows.

======== ================================ ================================
Corner   Tree stage, estimates (ps)       Routed, before the ECO (ps)
======== ================================ ================================
SS       298.0 - 338.9, skew 41.0         279.4 - 325.7, skew 46.3
TT       243.9 - 279.2, skew 35.4         228.3 - 264.4, skew 36.1
FF       210.9 - 249.8, skew 38.8         201.9 - 237.2, skew 35.2
======== ================================ ================================

Routed, K8c meets the aims of 330 ps and 70 ps with 4.3 ps and 23.7 ps to
spare at SS. The level-4 stage routed at 46.7 - 69.2 ps (K8a 52.0 - 88.4)
and the level-2 inputs arrive within 21.4 ps of one another (K8a 52.5).
On estimates the latest sink reads 338.9 ps, 13.2 ps later than routed,
because the tree stage estimated the clock wires at the mean of M5 to M7.
The estimate now uses the mean of M6 and M7 (12.2 ohm and 0.162 fF per
um); run C12 repeats the tree stage with it (section 10).

10. Tree stage with the M6 and M7 estimate (run C12)
====================================================

C12 is K8c's tree stage with the clock wires estimated at the mean of M6
and M7, the tree stage of commit 7af49d2 (the commit after it takes out
the settings by environment that the trials used, with the same values). On K6's placed database it
gives the following on placement estimates.

======== ================================
Corner   Tree stage, estimates (ps)
======== ================================
SS       282.8 - 321.7, skew 38.9
TT       228.3 - 262.7, skew 34.4
FF       198.1 - 233.1, skew 35.0
======== ================================

The level-2 inputs were balanced from 134.9 - 166.3 ps to 159.5 - 176.8 ps
with 13 buffers; one delayed input overshot the target by 10.5 ps, which
the rounding to one buffer of 23 ps allows. 4 of 833 gates remain more than
10 um from their loads' centre. After hold repair (``4_cts.odb``) the clock
reads the same at SS, 282.8 - 321.7 ps with a skew of 38.9 ps, and ``make
check-clock``'s aims pass on it. C12 was taken through global routing only
(run K8d), not detailed routing: the release run routes this code first.

11. ECO on K8c
==============

K8c's ECO (7 threads, with the incremental global route on the stage's
layers) read hold -2.1 ps on the routed extraction, moved 2 gates,
inserted 14 hold buffers and routed the design again (0 violations). On
the second extraction the skew ECO swapped nothing: 279.6 - 325.0 ps,
skew 45.4 ps at SS. The shift session found 9.2 ps. The hold swaps found
three accumulator registers, but setup was +6.4 ps in the session and the
rule then in force undid any swap that left setup below 10 ps, so all
three were undone. On the final extraction:

======= ========== ============ ============ ======================================
Mode    Corner     Setup (ps)   Hold (ps)    clk_core (``make check-clock``)
======= ========== ============ ============ ======================================
func    SS         +7.0         +27.3        279.6 - 325.0 ps, skew 45.4 ps
func    TT         +120.9       +17.4        228.5 - 264.8 ps, skew 36.3 ps
func    FF         +168.8       **+4.2**     201.9 - 237.5 ps, skew 35.7 ps
shift   SS         +789.5       +21.0
shift   TT         +837.3       +16.3
shift   FF         +862.5       +8.7
======= ========== ============ ============ ======================================

The clock meets its limits and the aims at every corner with no skew
swap. Hold misses the aim at func FF by 0.8 ps on two paths from
accumulator sums into the sum SRAM's write data (``g_sum[86].sum[8]`` to
``wd_in[104]``, +4.2 ps; ``g_sum[6].sum[6]`` to ``wd_in[102]``, +4.7 ps),
the launching registers of two of the three undone swaps. The hold swaps
now are undone only where they take setup below 10 ps or, where setup is
below 10 ps already, lower than it was.

K8c2 ran the clock ECO (``eco_clock.tcl``) again with this rule, on K8c's
rerouted database and its second extraction (3 threads), and wrote its
database beside K8c's. It swapped four accumulator registers to RVT
(``g_sum[55].sum[0]``, ``g_sum[6].sum[6]``, ``g_sum[86].sum[8]`` and
``g_sum[70].sum[6]``) and undid none:

.. code-block:: text

   ECO clock after 0 swaps: 279.6 to 325.0 ps, skew 45.4 ps
   ECO hold after 4 swaps (0 undone): hold 8.0 ps, setup 6.4 ps

``check_timing.tcl`` on that database and the same extraction read func
FF setup +168.8 ps and hold +8.0 ps, and shift FF hold +8.7 ps, with no
hold endpoint under 5 ps; both checks passed. Its func SS session did not
finish, and K8c2 was neither extracted again nor taken to a final
database.

12. What was not run
====================

- The release run: ``make signoff`` from an empty folder at a release
  commit, with ``make views`` and ``make views-stack``. Every trial here
  started from K6's placed database and ran the stages by hand with the
  stage scripts of its snapshot, on 4 or 7 threads rather than the
  Makefile's 8.
- The sign-off command and ``make stack-timing`` on any trial layout.
- C12's tree stage through routing: the routed margin of the release
  tree rests on K8c, whose tree was built on the M5 to M7 estimate.
