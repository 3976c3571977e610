.. ============================================================================
.. V2-views-k1.rst        Hand-off views of the K1 layout
.. ============================================================================

=====================================
V2: Hand-off Views of the K1 Layout
=====================================

Run V2 wrote the hand-off views of the routed and ECO'd K1 layout (RTL of
commit 3fb6003, folder ``k1``) with the scripts of commit 3e280d1, and
checked them as described in Oldcastle-PMI Integration, section 8.3. The
commands were as follows, every session on one thread and the flat stack on
two.

.. code-block:: text

   make views BUILD=build/k1 VIEWS=/var/cache/oldcastle-exp/vw-k1/v2
   make stack-timing BUILD=build/k1 STACK_WORK=/var/cache/oldcastle-exp/vw-k1/stack-flat STACK_THREADS=2
   make views-stack BUILD=build/k1 VIEWS=/var/cache/oldcastle-exp/vw-k1/v2 \
       STACK_FLAT=/var/cache/oldcastle-exp/vw-k1/stack-flat

1. Driving cell and corners
===========================

Each view must be written with one corner loaded, and from an SDC without
``set_driving_cell``, since ``write_timing_model`` counts the clock port's
driver into every arc. The model sessions already loaded one corner each.
They read the mode's SDC with its driving cell, however, and then replaced
the cell by a null one in the same session. Commit 3e280d1 moves the port
slews into a session of their own (``handoff_sdc.tcl``), which writes the
view SDC, and the model and early sessions read only that file and stop on
any ``set_driving_cell`` in it.

The old model session was run once more on K1 for ``func`` at FF, beside
V2's. The following table compares the two.

============================== ==================== ====================
Insertion, ``func`` FF         Null driver, old     View SDC, V2
============================== ==================== ====================
``clk_core``, early / late     183.3 / 273.7 ps     183.3 / 273.7 ps
``clk_ring``, early / late     158.6 / 190.3 ps     158.6 / 190.3 ps
============================== ==================== ====================

The block's port arcs and ``pmi_func_FF.lib`` of the two sessions are
identical, and so is the view SDC but for its first comment line, so the null driver had removed the cell's delay,
and the views of V1, written the same way, are taken to stand. The new session costs about 100 s and 2.1 GB a view. A view SDC
with ``set_driving_cell`` appended stopped the model session with the
following line and exit code 1.

.. code-block:: text

   HANDOFF FAIL: set_driving_cell in /var/cache/oldcastle-exp/vw-k1/guard/pmi_func_SS.sdc

2. Views and pins
=================

The abstract and pin checks report the following lines.

.. code-block:: text

   LEF: pmi 194.130 x 386.100 um, 409 signal pins, 108 supply shapes on M7, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
   LEF PASS
   PINS: 131 north to south pairs, 147 west pins, middle band 100.224 to 285.960 um, least spare 2.352 um
   PINS PASS

The SPEF written from the final database equals K1's ``6_final.spef``
byte for byte after the header.

3. Port arcs
============

The following table gives the worst difference between the Liberty views
and the block's own timing, per mode, corner and kind of arc, over 271
inputs and 132 outputs in ``func`` and 273 inputs in ``shift``. A positive
figure is pessimistic for setup, hold and late clock-to-output, and a
negative one for early clock-to-output.

====== ====== ========= ========= ================= ==================
Mode   Corner Setup ps  Hold ps   Clock-to-out late Clock-to-out early
====== ====== ========= ========= ================= ==================
func   SS     +2.0      +1.4      +2.5              -1.8
func   TT     +1.8      +1.2      +2.3              -1.4
func   FF     +1.9      +1.0      +2.1              -1.2
shift  SS     +2.0      +1.4      +2.5              -1.8
shift  TT     +2.9      +1.2      +2.3              -1.4
shift  FF     +2.8      +1.0      +2.1              -1.2
====== ====== ========= ========= ================= ==================

The check passes.

.. code-block:: text

   shift  FF     setup            273       +2.8  rst_ring_n clk_ring
   shift  FF     hold             273       +1.0  est_tone[5] clk_core
   ARCS PASS: every port arc within 5.0 ps of the block's own timing

4. Stack
========

The following table gives the worst slack of each hop on the views and in
flat timing, which reports setup at SS and hold at FF only.

========= ====== ====== ======= ========== ========== ==========
Hop       Mode   Check  Corner  Views ps   Flat ps    Difference
========= ====== ====== ======= ========== ========== ==========
rpt       func   setup  SS      237.9      292.7      -54.8
rpt       func   setup  FF      489.8      n/a        n/a
rpt       func   hold   SS      231.4      n/a        n/a
rpt       func   hold   FF      130.1      96.6       +33.5
ring      func   setup  SS      4,285.0    4,287.7    -2.7
ring      func   setup  FF      4,567.1    n/a        n/a
ring      func   hold   SS      347.6      n/a        n/a
ring      func   hold   FF      192.2      190.3      +1.9
scan      shift  setup  SS      9,456.2    9,457.7    -1.5
scan      shift  setup  FF      9,633.0    n/a        n/a
scan      shift  hold   SS      187.5      n/a        n/a
scan      shift  hold   FF      90.1       88.0       +2.1
========= ====== ====== ======= ========== ========== ==========

Each of the 16 scan hops is also timed on its own. Their worst hold at FF
is 90.1 ps on ``scan[13]`` and their least setup at SS 9,456.2 ps on
``scan[15]``. Every hop passes, on the views and flat. On a copy of the
views whose ``pmi_func_FF_early.lib`` has the hold arcs of
``rpt_in_data[7]`` raised by 200 ps, ``make views-stack`` failed with the
report hop's hold at -69.9 ps.

The report hop differs most, as in V1. In the flat run the joined net
carries only the driving instance's parasitics. On the worst hold path,
``u0/output16679`` reaches ``u1/wire9645`` with no wire delay and a slew of
7.3 ps, while the block's own SPEF gives ``rpt_in_data[10]`` 21.5 fF of
wire. The flat run again reports 681 partially unannotated drivers. On the
worst setup path the pin arrival agrees within 2 ps (545.0 ps on the views,
543.1 ps flat), and the difference lies in the receiving instance, ``u0``,
whose input wire the flat run drops.

5. Run times
============

The following table gives the wall-clock time and peak memory of each
session.

========================================== ============ =============
Session                                    Time         Memory
========================================== ============ =============
Abstract, netlist, SPEF, pin table         about 4 min  n/a
View SDC, each mode and corner             96 to 123 s  2.1 GB
Model with block port arcs, each           12 to 15 min 4.3 to 4.4 GB
Early model, each mode and corner          151 to 222 s 2.6 GB
Stack on the views, four sessions          5 s          40 MB
Flat stack, four sessions, two threads     28 min 22 s  5.0 GB
========================================== ============ =============

``make views`` took 1 h 53 min in all.

6. Not run or not checked
=========================

Sign-off was not run on the views or on the K1 layout. Outer ports of the
stack are not compared, since the views count port budgets from the clock
pin and not from the mean register arrival. The flat stack timing still
drops the receiving instance's wire on every joined net. The guard against
``set_driving_cell`` was seen to fail in the model session only, and the
early session carries the same code.
