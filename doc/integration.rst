.. ============================================================================
.. integration.rst        Integration of pmi at the top level
.. ============================================================================

==============================
Oldcastle-PMI Integration
==============================

1. Design
=========

The ``pmi`` block is a hard macro of 194.13 x 386.10 um in ASAP7. The top
level places four instances in one column, each instance's north edge
abutting the south edge of the one above, so that the report chain, the
register ring and the 16 scan chains pass from instance to instance pin to
pin with no top-level wire. Clocks, resets, test pins and the estimate port
lie on the west edge, facing the top level's clock spine. The block routes
on M1 to M7 and presents its supplies as M7 straps, and M8 and M9 belong to
the top level.

The figures in this document come from run V10, the views of layout K13d,
and from its sign-off run X31, unless another run is named. K13d lays out
the RTL of commit ce0f4ef, which carries the repairs after release 1.0.1
and passed sign-off, but is not a release (Oldcastle-PMI Release Notes,
section 1).

2. Pins
=======

2.1 West edge
-------------

The west pins are listed in the following table from south to north. Offsets
are the pin centres in um from the die's south edge. Buses run in index
order from south to north, and successive pins alternate between M4 and M6
at a pitch of 1.19 to 1.28 um.

==================== === ====== ================== ============
Pins                 Dir Layer  Offset (um)        Note
==================== === ====== ================== ============
``est_data[63:0]``   in  M4, M6 102.588 to 180.688
``est_tone[7:0]``    in  M4, M6 181.884 to 190.544
``est_row[1:0]``     in  M4, M6 191.820 to 193.040
``est_valid``        in  M4     194.268
``est_last``         in  M6     195.536
``est_ready``        out M4     196.764
``rst_core_n``       in  M6     198.032
``clk_core``         in  M4     199.260            clock entry
``scan_enable``      in  M6     200.464
``test_mode``        in  M4     201.708
``clk_ring``         in  M6     202.960            clock entry
``rst_ring_n``       in  M4     204.204
``est_data[127:64]`` in  M4, M6 205.456 to 283.500
==================== === ====== ================== ============

Every west pin lies inside the middle band between the SRAM rows (100.224
to 285.960 um) with at least 2 um to spare.

2.2 South and north edges
-------------------------

The chain pins are listed in the following table from west to east, with
offsets of the pin centres in um from the die's west edge. All of them lie
on M5 at a pitch of 0.384 um. Each north pin lies at exactly the offset,
width and layer of the south pin that it continues, so that the north pins
of one instance abut the south pins of the instance above.

================== ====================== ======================= ===================
Offset (um)        South pin              North pin               South pin direction
================== ====================== ======================= ===================
72.108             ``rpt_in_valid``       ``rpt_out_valid``       in
72.492             ``rpt_in_ready``       ``rpt_out_ready``       out
72.876 to 97.068   ``rpt_in_data[63:0]``  ``rpt_out_data[63:0]``  in
97.452             ``ring_in_valid``      ``ring_out_valid``      in
97.836 to 115.884  ``ring_in_data[47:0]`` ``ring_out_data[47:0]`` in
116.268 to 122.028 ``scan_in[15:0]``      ``scan_out[15:0]``      in
================== ====================== ======================= ===================

Reports, ring frames and scan data travel north, and ``rpt_in_ready``
travels south to the ``rpt_out_ready`` of the instance below.

3. Port budgets
===============

Every budget is counted from the mean clock arrival at the block's registers
of the port's clock, with 28 ps of setup and 8 ps of hold uncertainty and
5% early and late derates. The block meets the inside share, and the top
level must meet the outside share. The budgets of the ``func`` and
``shift`` modes are given in the following table.

============================== ========= =========== ============ ============ =================
Ports                          Clock     func, max   func, min    shift, max   Inside, func
============================== ========= =========== ============ ============ =================
``est_*`` in, ``est_ready``    clk_core  612 ps      0            4.0 ns       301 ps
``rpt_*`` in and out           clk_core  376 ps      0            4.0 ns       537 ps
``ring_*`` in and out          clk_ring  2.0 ns      0            4.0 ns       2.97 ns
``scan_in``, ``scan_out`` 0-14 clk_core  376 ps      0            4.0 ns       537 ps
``scan_in``, ``scan_out`` 15   clk_ring  2.0 ns      0            4.0 ns       2.97 ns
``rst_core_n``, ``rst_ring_n`` none      941 ps      no hold      4.0 ns       n/a
============================== ========= =========== ============ ============ =================

Both clocks run at 10 ns in ``shift``, so every port there has 6 ns inside.
In ``func`` each reset input is bounded to 941 ps from the pin to the first
stage of its synchronizer, and has no hold relation to either clock. In
``shift`` the resets reach the domain's flops through the test bypass and are
held like the other ports. ``scan_enable`` and ``test_mode`` are static in
both modes and have no budget.

Every budget holds for an input driven by ``BUFx4_ASAP7_75t_R`` or a stronger
cell, and for a load of at most 5 fF on each output (10 fF on
``est_ready``). What the top level must meet at each edge is given in the
following table.

============================== ================================================================
Edge                           Requirement on the top level
============================== ================================================================
West, ``est_*``                Inputs reach the pin at most 612 ps and at least 0 ps after the
                               ``clk_core`` edge at the block's mean register arrival.
                               ``est_ready`` is captured by the top's register with at most
                               612 ps from the pin, and with its hold met at 0 ps
West, resets                   Any delay in ``func``, since each reset is sampled inside the
                               block (section 5), and the 4.0 ns budget in ``shift``
West, test pins                Held at a constant for the whole mode
South of the lowest instance,  The 376 ps budget of ``rpt_*`` and scan chains 0 to 14 and the
north of the highest           2.0 ns budget of ``ring_*`` and scan chain 15, met as on the west
                               edge, and 4.0 ns in ``shift``
Between instances              No budget. The abutted hops are timed as a stack on the views
                               (section 8.3) and need only the clock balance of section 4.3
============================== ================================================================

4. Clocks
=========

4.1 Entry
---------

``clk_core`` and ``clk_ring`` enter at mid-height on the west edge (section
2.1). A buffer beside each pin drives the block's own tree, which reaches
every register and SRAM clock pin through the same number of cells. The
clocks are asynchronous to each other.

4.2 Insertion delay
-------------------

The views give the early and late insertion delay from each clock pin to
the block's registers in ``pmi_insertion.tsv``, with the block's derates
included. The figures of run V10 are given in the following table. The
``func`` and ``shift`` views give the same figures.

=========== ======= ============= ============
Clock       Corner  Early (ps)    Late (ps)
=========== ======= ============= ============
clk_core    SS      222.5         301.4
clk_core    TT      182.3         246.1
clk_core    FF      159.8         219.9
clk_ring    SS      175.8         219.8
clk_ring    TT      143.5         180.6
clk_ring    FF      126.8         160.5
=========== ======= ============= ============

With ideal clocks at the top, OpenSTA takes each instance's own tree out of
its arcs, so an ideal spine must carry these figures
(``set_clock_latency -min EARLY -max LATE``). With propagated clocks the
arcs are used as they stand.

4.3 Balance across the column
-----------------------------

The top level's tree must take each instance's clock pins as sinks with the
late insertion delay of section 4.2 as their pin delay, so that its own
registers on the west and column-end ports are clocked with the block's
registers and not with its clock pins.

The four instances must be clocked together. The hops between two
instances are timed with every clock pin of the column at the same time
(section 8.3). Reports cross northwards and the ready southwards, so either
instance of a pair can receive, and the skew between the clock pins of two
neighbouring instances, of either sign, must stay below both the least setup
slack at SS and the least hold slack at FF of the hops on that clock. These
are the report and scan chain 0 to 14 hops for ``clk_core``, and the ring and
scan chain 15 hops for ``clk_ring``. The table of section 8.3 gives these
slacks for the layout that these notes describe, and the least of them on
each clock is its skew bound.

5. Resets
=========

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous to both
clocks. They may be asserted and released at any time and in either order,
and the four instances may be reset together or one at a time. Each reset is
synchronized inside the block for assertion and release, clears only its own
domain and must be held as given in the following table (Oldcastle-PMI Port
and Register Interface, sections 3 and 9).

=============== ========= ============================== ==================================
Reset           Clock     Minimum low                    Ready outputs
=============== ========= ============================== ==================================
``rst_core_n``  clk_core  3 cycles, with the clock       ``est_ready`` and ``rpt_in_ready``
                          running                        low from the third edge after the
                                                         fall, high from the fourth after
                                                         the rise
``rst_ring_n``  clk_ring  3 cycles, with the clock       ``ring_out_valid`` low from the
                          running                        fourth edge after the fall
=============== ========= ============================== ==================================

Each count can be one edge longer when the reset input changes in the setup
window of the synchronizer's first stage. A core reset blocks the report
chain for its length, so the top level should switch a carrier off by
``CONTROL.enable`` and keep ``rst_core_n`` for recovery. In ``test_mode``
the synchronizers are bypassed and the resets act as held inputs.

6. Power
========

6.1 Supply pins
---------------

VDD and VSS are presented on M7 as full-height straps, which are given in
the following table. Offsets are the straps' west edges in um from the die's
west edge.

======== ====== ============ ============ ==================================
Net      Layer  Straps       Width        Offsets
======== ====== ============ ============ ==================================
VSS      M7     18           0.544 um     2.808 + 10.8 k, k = 0 to 17
VDD      M7     18           0.544 um     3.896 + 10.8 k, k = 0 to 17
======== ====== ============ ============ ==================================

The block has no wire on M8 or M9. The top level's grid must run M8 straps
across the column and drop vias onto every M7 strap, with its M9 straps
above. The abstract blocks M1 to M7 over the whole outline, so the top level
routes signals across the block on M8 and M9 only.

6.2 Static IR drop
------------------

The sign-off configuration adds 3 mW for each of the ten SRAMs to the
workload's cell power for the drop analysis. Sign-off run X31 on layout
K13d gave 0.85% on VDD and 0.84% on VSS at 123.9 mW on the workload at TT,
with ideal supplies at the 54 M7 pin shapes of each rail, against a limit
of 2% on each rail. This is the block's own share, and the drop in the top
level's M8 and M9 grid comes on top of it.

6.3 Threshold voltage mix and leakage
-------------------------------------

Cells of layout K13d are 1.04% SLVT by count (1,845 of 177,411) and
2.03% by area, the clock trees and gates being SLVT (design check of run
X31). The cells' leakage is 1.59 mW at TT in sign-off run X31's power
analysis, within its 123.9 mW on the workload.

7. Scan chains through the stack
================================

The block carries 16 scan chains from ``scan_in[i]`` on the south edge to
``scan_out[i]`` on the north edge, so chain i of the column runs through all
four instances. Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the
``clk_ring`` flops. Both clocks shift at 10 ns with ``scan_enable`` and
``test_mode`` at 1 on every instance. Every scan flop is an SDFH, whose only
output is QN, so a chain inverts at each flop. The lengths of layout K13d
(scan simulation of run X31) are given in the following table.

============ ================ ================= ==========================
Chains       Flops, block     Flops, column     Data through one block
============ ================ ================= ==========================
0 to 13      1,260            5,040             inverted
14           1,255            5,020             inverted
15           588              2,352             inverted
============ ================ ================= ==========================

Every chain of the column crosses four segments of equal length, so a bit
leaves the column as it was shifted in. The shift hops between instances
are timed in section 8.3.

8. Hand-off views
=================

8.1 Files
---------

Every view is written from the final database by
``make views BUILD=build/FOLDER``, into ``FOLDER/views`` or into the folder
that ``VIEWS`` names. The views listed in the following table are delivered
for each layout.

============================== ===============================================
File                           Content
============================== ===============================================
``pmi.gds``                    Stream of the final layout
``pmi.lef``                    Abstract: outline, signal pins with layer and
                               shape, obstructions on every used layer, VDD
                               and VSS on M7
``pmi.v``                      Final netlist
``pmi.spef``                   Parasitics of the kit's one extraction corner,
                               used at SS, TT and FF
``pmi_func.sdc``,              Block constraints of each mode
``pmi_shift.sdc``
``pmi_MODE_CORNER.lib``        Liberty model for late analysis
``pmi_MODE_CORNER_early.lib``  Liberty model for early analysis
``pmi_MODE_CORNER.sdc``        The mode's constraints as the models were
                               written, with port slews for the driving cell
``pmi_insertion.tsv``          Early and late clock insertion delay
``pmi.pins``                   Every pin with edge, layer, offset and
                               direction
============================== ===============================================

8.2 Timing models
-----------------

A pair of Liberty models is written for each mode (``func``, ``shift``) and
each corner (SS, TT, FF) by ``write_timing_model``, on the routed netlist
and its SPEF with propagated clocks. Every model is written in an OpenROAD
session with only its own corner loaded, because with several corners
loaded the fast view takes the slow corner's clock-to-output. Every input
has a setup and a hold arc to the clock that the SDC times it by, and every
output a clock-to-output table against load.

The model session never reads ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into every arc.
A session of its own reads the mode's SDC with its driving cell, and writes
the view SDC with the slew that the driver gives at each port in its place.
The model sessions read that view SDC and stop if it holds a driving cell.

``write_timing_model`` drops every ``set_timing_derate``, so the SDC's
derates are carried in other ways. The cells take them as a process scaling
of their delays in run-time copies of the libraries, 5% early and late, and
10% on the SRAM's typical-only view. The wires take them as early and late
SPEF with every resistance scaled by 5%.

The model takes each clock-to-output on late paths only. The early model is
therefore written again with every path timed early and with pin
capacitances at the low end of their ranges, as early timing takes them.
It keeps the setup and hold arcs of the late model and differs only in its
clock-to-output tables.

At the top level the pair is read as follows, and the top's derates must
not apply to the ``pmi`` cells again.

.. code-block:: tcl

   read_liberty -max pmi_func_SS.lib
   read_liberty -min pmi_func_SS_early.lib
   set_timing_derate -cell_delay -late  1.0 [get_lib_cells */pmi]
   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */pmi]

The reset inputs of ``func`` carry a setup arc that the SDC's 941 ps
bound replaces at the top, and no hold arc. ``scan_enable`` and
``test_mode`` are held by case analysis in both modes and have no arcs.

8.3 Checks and stack
--------------------

``make views`` fails unless the checks of the following table pass.

================= ============================================================
Check             Rule
================= ============================================================
Abstract          Outline equals the die, every pin of the layout is present
                  with its direction and layer, VDD and VSS lie on M7, and
                  M1 to M7 carry obstructions
Pins              The stacking and band rules of section 2
Port arcs         Each arc of the Liberty pair, read back in OpenSTA at the
                  SDC's port slews and loads, is within 5 ps of the block's
                  own timing on its SPEF, for every port, mode and corner
================= ============================================================

The port-arc check compares setup, hold, late and early clock-to-output,
with the block's own timing run as sign-off runs it, with the SDC's derates
and propagated clocks. In run V10 the largest difference was 3.5 ps, on
the setup arc of ``rst_core_n`` in ``shift`` at SS. The setup and hold arcs
of the views were up to 3.5 ps more pessimistic than the block's own
timing, and the clock-to-output arcs lay within 2.4 ps of it.

``make views-stack`` times two instances of the views, one above the other,
at SS and FF in both modes, over the report, ring and scan hops, with one
ideal spine for each clock carrying the views' insertion delay. With
``STACK_FLAT`` it prints beside them the flat timing of ``make stack-timing``
on the same layout, in which both netlists are timed with their SPEF. The
worst slack of each hop is given in the following table.

========================= ========= ============ ============ ============ ============
Hop                       Clock     Setup SS,    Setup SS,    Hold FF,     Hold FF,
                                    views (ps)   flat (ps)    views (ps)   flat (ps)
========================= ========= ============ ============ ============ ============
Report, ``func``          clk_core  53.7         57.4         160.8        143.5
Ring, ``func``            clk_ring  4,500.2      4,502.5      77.4         74.8
Scan 0 to 14, ``shift``   clk_core  9,494.4      n/a          89.4         n/a
Scan 15, ``shift``        clk_ring  9,728.9      n/a          66.9         n/a
All scan, ``shift``       both      9,494.4      9,493.4      66.9         65.1
========================= ========= ============ ============ ============ ============

Every hop also passes at the other corner of each check on the views. The
report hop's hold differs most between the two, because in the flat timing each
joined net carries only the driving instance's parasitics, while the views
keep the receiving instance's wire inside its arcs. The flat figures are
therefore optimistic for setup and pessimistic for hold on that hop.

The report hop's setup is set by the ready wire, from ``rpt_in_ready`` of
the upper instance to ``rpt_out_ready`` of the lower one. On K13d the hop
has +53.7 ps of setup at SS on the views, so a top level that adds wire or
delay between two instances on this net has about 53 ps at SS. The clock
skew between the two instances (section 4.3) takes from the same slack.

9. What the views leave out
===========================

The views leave out the following, which the top level must cover in other
ways.

* Paths inside the block. The models hold port arcs only, and the paths
  between the two clocks, bounded by ``set_max_delay``, are not modelled.
* The reset bound of 941 ps, which replaces the reset inputs' setup arcs,
  and the static test pins, which have no arcs.
* Crosstalk, and any RC corner but the kit's one extraction corner.
* Power and leakage. The Liberty models carry no power figures.
* Pin limits. The model's pins carry no maximum transition or capacitance,
  so the top level takes the drive and load of section 3 as the limit.
* Antenna figures. The abstract has no antenna values on its pins, so a
  top-level net into a pin must be checked for antennas on the top's GDS.
* The mean register arrival. The views count every arc from the clock pin,
  while the budgets of section 3 count from the mean arrival at the
  registers.
