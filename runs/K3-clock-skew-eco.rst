.. ============================================================================
.. K3-clock-skew-eco.rst  Clock skew ECO on the K2 layout
.. ============================================================================

=====================================
K3: Clock Skew ECO on the K2 Layout
=====================================

1. Cause
========

The own clock check of the routed K2 layout passes insertion delay at every
corner but misses the skew limit at SS, where placement estimates had
passed (run K2a, 59.7 ps):

.. code-block:: text

   CLOCK clk_core    18718    253.8    340.5    86.7       350      80    FAIL
   CLOCK FAIL: clk_core skew 86.7 ps above 80.0 ps, from u_estimate_buffer.g_bank_sram[7].u_sram/macro/clk
               to g_lane[0].u_lane.determinant_unit/vector_slice[2][72]$_DFF_P_/CLK

The 96 sinks above 334 ps hang on four lane gate copies under one leaf
buffer (``clkbuf_leaf_86_clk_core``), whose output arrives at 291 to 295 ps
against 213 to 260 ps for the other leaves. Every buffer on that path is
SLVT already, so it cannot be made faster without new cells and wires. The
early end is spread over the SRAM clock buffer of estimate bank 7, eleven
register delay buffers and a dozen gate copies of the lane and selector.

2. Change
=========

The ECO stage gains a last step (``flow/eco_clock.tcl``) on the rerouted
and extracted database. It times the clock at SS and FF on the extracted
wires, and gives the driver of every register or SRAM clock pin more than
77 ps ahead of the latest one the next slower threshold (SLVT to LVT, LVT
to RVT). A swap keeps the footprint and the wires, so the step needs no
routing. Two rounds are allowed; K2 needed one.

3. Results
==========

K3 is K2's routed database taken through ``make`` with the ECO stage of
this branch (folder ``k3``), on 8 threads. The ECO swapped 31 drivers: 1
SRAM clock buffer and 13 register delay buffers from LVT to RVT, and 17
gate copies from SLVT to LVT. The own clock check on the final database
and its SPEF gives the following figures.

====== ========================== ========================== ==========
Corner K2 clk_core (ps)           K3 clk_core (ps)           Limit
====== ========================== ========================== ==========
SS     253.8 to 340.5, skew 86.7  263.6 to 340.5, skew 76.9  350, 80
TT     201.8 to 280.3, skew 78.5  207.4 to 280.3, skew 72.9  350, 80
FF     175.2 to 250.3, skew 75.1  178.3 to 250.3, skew 72.0  350, 80
====== ========================== ========================== ==========

The flow's timing on the extracted wires is unchanged by the swaps: setup
+17.5 ps at SS with no failing endpoint and hold +1.2 ps at FF.

Sign-off run X22 checked slack, clocks and electrical on K3 (``--only``, so
no verdict). Electrical passed 13 of 13 items. Slack missed hold at FF by
0.6 ps in both modes on one endpoint, a scan input into a lane register:

.. code-block:: text

   fail hold/func/FF: -0.000635 ns (at least 0), scan_in[1] to g_lane[0].u_lane.backend/q_part[0][15]$_DFF_P_/SI

K2 misses the same hold by 0.7 ps in run X21, so the swaps did not cause
it. The ECO left K2 at +1.2 ps of hold in the flow's timing, and sign-off's
extraction and port reference differ by about a picosecond, so the ECO now
repairs hold below 5 ps.

Clocks passed 14 of 16 items and missed clock-pin slew at TT in both modes,
68.8 ps at ``u_accumulator/g_sum[20].sum[1]`` with 57 of 19,302 pins over
60 ps. K2 misses the same items with the same figures in run X21, so the
swapped gates do not cause it.

4. Not checked
==============

K3 has not been through a whole sign-off run. The swaps change the final
netlist, so every check that reads it (gate simulation, equivalence, rtl,
power, DRC and LVS among them) must run again before K3 can replace K2.
