.. ============================================================================
.. K6-empty-folder-build.rst  Build of pmi from an empty folder
.. ============================================================================

=====================================
K6: Build from an Empty Folder
=====================================

1. Cause
========

The release layout K5 was built stage by stage, partly by hand, from K2's
routed database. Run K6 builds the same committed RTL, constraints and flow
scripts from an empty folder with one command, ``make BUILD=build/k6
THREADS=8 build/k6/6_final.gds``, at commit 1a18dcf, to show whether make
alone reaches a closed layout.

2. Run
======

Synthesis gave K5's netlist with the internal cell and net numbers in
another order (the two files are equal line for line once the numbers are
masked and sorted), so placement and everything after it differ in detail.
The stages took the times in the following table.

============================ ============ =================================
Stage                        Wall time    Result
============================ ============ =================================
Synthesis, floorplan         5 min        170,535 cells, as S17
Placement                    1 h 30 min   -1.6 ps setup (K2: -3.7 ps)
Clock trees, hold            20 min       4,922 hold buffers
Global route                 16 min       no overflow
Detailed route, filler       48 min       0 violations, 25.0 GB peak
ECO (first try)              stopped      RSZ-0074 in ``repair_design``
============================ ============ =================================

The ECO read setup -3.6 ps and hold -22.2 ps on its extraction of the
routed database (K2: +17.5 and +1.2 ps), moved 38 clock gates and then
stopped, because seven slew misses remained after the threshold swaps and
the slew repair built its trees from the global routes read back from the
database:

.. code-block:: text

   ECO after threshold swaps: 7 slew and 0 capacitance misses, hold -22.2 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew2064/Y' and net 'net2064' at grid (107445, 11115): found route to 1 pins, expected 21

The net is a scan enable net of 21 loads that no swap or move had touched.
On K2 no slew miss remained, so release 1.0's ECO never ran this repair.

3. Change
=========

Commit 6bcb16d makes the ECO's slew and capacitance repair estimate by
placement and return to the routed source after it. The change lies inside
the branch that runs only where such misses remain, so K2's path is the
same as before. The ECO was then continued on K6 from ``eco.tcl`` (on 4
threads, the other steps on 8) at commit 8ff6ffe, and ``make`` built the
final database and stream. The ECO's figures are given below.

.. code-block:: text

   ECO after slew repair: 0 slew and 0 capacitance misses
   ECO nets rerouted: 350
   ECO clock round 0: 18718 sinks, 284.0 to 378.8 ps, skew 94.8 ps
   ECO clock round 1: 18718 sinks, 292.1 to 378.8 ps, skew 86.7 ps
   ECO hold after 0 swaps: hold 1.3 ps, setup 6.1 ps

The following table compares the ECO of K6 with that of K5.

================================= ================== ==================
Figure                            K5                 K6
================================= ================== ==================
Clock gates moved, copied         41, 1              38, 0
Slew buffers, hold buffers        0, 20              1, 226
Nets rerouted                     175                350
Reroute, 8 threads                41 min, 24.6 GB    44 min, 25.1 GB
Clock swaps                       36                 208
clk_core at SS after the ECO      77.2 ps skew       86.7 ps skew,
                                                     378.8 ps latest
Setup, hold (flow, final)         +15.5, +3.8 ps     +6.1, +1.3 ps
================================= ================== ==================

4. Result
=========

K6 reached the final database and stream, but it is not closed. The
latest clk_core sinks arrive at 378.8 ps at SS, above the 350 ps limit,
and the clock skew ECO, which can only slow early branches, left 86.7 ps
of skew against 80 ps. The own clock check on the final SPEF fails
at SS and passes at TT and FF, as the following lines show. ``make
check-design`` passes (utilization 52.81%, SLVT 0.90% by count). K6 has
not been signed off.

.. code-block:: text

   SS  CLOCK FAIL: clk_core insertion delay 378.8 ps above 350.0 ps at u_covariance_unit/estimate[92]$_DFFE_PP_/CLK
   SS  CLOCK clk_core    18718    293.3    378.8    85.6       350      80    FAIL
   TT  CLOCK clk_core    18718    233.7    311.8    78.1       350      80    pass
   FF  CLOCK clk_core    18718    202.3    278.0    75.7       350      80    pass

5. Not checked
==============

Sign-off, scan-sim, stack-timing and the views were not run on K6. The
clock tree of K6 was not compared branch by branch with K2's, so the cause
of its late covariance-unit sinks is not known. A trial of the tree stage
that places every unsplit gate at its registers (run C6, branch
t-gate-place) ran on K6's placement through the hold stage only.
