.. ============================================================================
.. V3-views-k2.rst        Hand-off views of the K2 layout
.. ============================================================================

=====================================
V3: Hand-off Views of the K2 Layout
=====================================

Run V3 wrote the hand-off views of the K2 layout (folder ``k2``) with the
scripts of commit 75342a0 and checked them as described in Oldcastle-PMI
Integration, section 8.3. Three view sessions ran side by side, each on one
thread, and the flat stack came from the own checks of K2.

.. code-block:: text

   make views BUILD=build/k2 VIEWS_JOBS=3
   make views-stack BUILD=build/k2 STACK_FLAT=build/k2/stack

1. Views and pins
=================

The abstract and pin checks report the following lines.

.. code-block:: text

   LEF: pmi 194.130 x 386.100 um, 409 signal pins, 108 supply shapes on M7, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
   LEF PASS
   PINS: 131 north to south pairs, 147 west pins, middle band 100.224 to 285.960 um, least spare 2.352 um
   PINS PASS

2. Port arcs
============

The following table gives the worst difference between the Liberty views
and the block's own timing, per mode, corner and kind of arc, over 271
inputs and 132 outputs in ``func`` and 273 inputs in ``shift``. A positive
figure is pessimistic for setup, hold and late clock-to-output, and a
negative one for early clock-to-output.

====== ====== ========= ========= ================= ==================
Mode   Corner Setup ps  Hold ps   Clock-to-out late Clock-to-out early
====== ====== ========= ========= ================= ==================
func   SS     +1.9      +1.4      -1.0              -0.6
func   TT     +2.0      +1.2      -0.8              -0.7
func   FF     +1.9      +1.0      +0.5              -0.6
shift  SS     +1.9      +1.4      -1.0              -0.6
shift  TT     +2.0      +1.2      -0.8              -0.7
shift  FF     +2.2      +1.0      +0.5              -0.6
====== ====== ========= ========= ================= ==================

The check passes at every corner. The late clock-to-output of
``ring_out_data[12]`` at SS is the one arc on the optimistic side, by
1.0 ps.

.. code-block:: text

   shift  FF     setup            273       +2.2  rst_core_n clk_core
   ARCS PASS: every port arc within 5.0 ps of the block's own timing

3. Insertion delay
==================

The views give the following insertion delays, equal in both modes.

=========== ======= ============= ============
Clock       Corner  Early (ps)    Late (ps)
=========== ======= ============= ============
clk_core    SS      217.7         335.8
clk_core    TT      173.8         277.3
clk_core    FF      151.1         247.8
clk_ring    SS      158.7         202.8
clk_ring    TT      129.2         165.1
clk_ring    FF      113.9         145.8
=========== ======= ============= ============

4. Stack
========

The following table gives the worst slack of each hop on the views and in
the flat timing of ``make stack-timing`` on the same layout, which reports
setup at SS and hold at FF only.

========= ====== ====== ======= ========== ========== ==========
Hop       Mode   Check  Corner  Views ps   Flat ps    Difference
========= ====== ====== ======= ========== ========== ==========
rpt       func   setup  SS      175.7      177.4      -1.7
rpt       func   setup  FF      447.3      n/a        n/a
rpt       func   hold   SS      178.3      n/a        n/a
rpt       func   hold   FF      104.3      55.1       +49.2
ring      func   setup  SS      4,507.7    4,504.2    +3.5
ring      func   setup  FF      4,684.1    n/a        n/a
ring      func   hold   SS      204.0      n/a        n/a
ring      func   hold   FF      116.1      113.5      +2.6
scan      shift  setup  SS      9,546.3    9,545.2    +1.1
scan      shift  setup  FF      9,737.0    n/a        n/a
scan      shift  hold   SS      146.3      n/a        n/a
scan      shift  hold   FF      65.7       63.4       +2.3
========= ====== ====== ======= ========== ========== ==========

Every hop passes on the views at both corners, and the check prints
``STACK VIEWS PASS``. The worst single scan hop is chain 5 (hold +65.7 ps
at FF). The report hop's hold differs most, because the flat timing
carries only the driving instance's wire on each joined net.

5. Not checked
==============

Sign-off reads none of the views. The outer ports of the stack are not
compared, as in V1 and V2.
