.. ============================================================================
.. K5-clock-gates.rst     Closure layout K5: clock gates at their registers
.. ============================================================================

==================================================
K5: Clock Gates at Their Registers, Sign-off X23
==================================================

1. Cause
========

Sign-off run X21 on K2 found clock-pin slew over 60 ps at TT on 57 of
19,302 pins. A trace of every clock gate's registers on K2's final database
and X21's TT parasitics gave the following worst gates.

.. code-block:: text

   gate                                  registers  box (um)     offset (um)  worst slew at TT (ps)
   u_accumulator/g_sum[20].u_sum_gate    16         24.6 x 10.8  32.8         68.8
   u_accumulator/g_sum[52].u_sum_gate    16         25.0 x  9.5  30.6         67.2
   u_accumulator/g_sum[68].u_sum_gate    16         22.0 x 10.0  32.8         65.0
   u_accumulator/g_sum[92].u_sum_gate    16         25.3 x 11.1  32.2         64.1
   u_select_gate_icg_clone_14            32         10.8 x 17.3   5.1         62.7
   u_accumulator/g_sum[76].u_sum_gate    16         27.4 x 10.8  29.0         61.3
   u_accumulator/g_sum[28].u_sum_gate    16         26.4 x  9.2  30.0         61.0

The offset is the distance from the gate's output pin to the centre of its
registers' box. The tree stage (``gate_split.tcl``) places every gate that
it splits at the centre of each group, but a gate that it does not split
stays where global placement put it, near its enable logic. Each
accumulator sum's gate drives 16 registers in a box well inside the 40 um
limit, so none was split, and on K2 the six worst sat 29 to 33 um west of
their registers, at the end of a 50 um clock wire. The registers were
placed in the same place at every stage from placement to the final
database. 45 gates sit more than 10 um from their registers' centre, and
seven of them have a pin over 55 ps at TT. The selector gate copy is the
one gate of 32 registers over the limit; its like-sized siblings stay at
40 ps.

2. Change
=========

The ECO stage (``eco.tcl``, commits fcece15 and 6efb3fd) gains a step
after the threshold swaps. Every clock gate more than 10 um from the centre
of its registers moves there, and a gate of more than 16 registers whose
slowest clock pin is over 66 ps at SS on the flow's extraction (about 55
ps at TT; X21 measured SS at 1.15 to 1.2 times TT) is copied, each copy
driving the half of the registers along the longer side of their box from
its centre. The moved and copied gates are legalized with the hold
buffers, every other cell locked, and all their nets are routed again.
The clock skew ECO of K3 (``eco_clock.tcl``) runs after the reroute on
its own extraction (merge 2239237), and now ends with a hold step by
threshold swaps (commit 7828393, section 3).

3. Layout
=========

K5 is K2's routed database (folder ``k5``, with K2's stage files copied and
their content stamps equal) taken through the ECO stage of commit 7828393
and the final and stream stages by ``make THREADS=8``. The ECO's steps ran
by hand with the committed scripts, on 8 threads: ``eco.tcl`` and
``eco_shift.tcl`` at commit 6efb3fd, ``eco_route.tcl`` and the second
extraction at 6efb3fd, and ``eco_clock.tcl`` at 7828393. The scripts of
the first four steps are the same at 7828393, and the ECO stage's content
stamp was written from that commit, so ``make`` at 7828393 and later finds
it equal. A first try of the ECO stopped on a gate that was still locked
(ODB-0359, fixed by commit 6efb3fd), and a second was stopped by a full
disk while the shift-mode step wrote its database; ``eco.tcl``'s database
of that try was kept.

The flow's own figures at each step are given in the following table,
setup at SS and hold at FF on the flow's extraction, except where the
note says estimated.

====================================== ============ ============ ==========================================
Step                                   Setup (ps)   Hold (ps)    Change
====================================== ============ ============ ==========================================
K2 routed, extracted                   +17.5        +1.2         start
Gates moved and copied, hold repair    +17.5        +10.0        41 gates moved, 1 copied, 20 hold buffers;
                                                                 175 nets without wires; estimated
Shift-mode hold                        n/a          +5.1         nothing to repair
Reroute (``eco_route.tcl``)            +15.5        -5.2         0 violations, 41 min on 8 threads, 24.6 GB
Clock skew swaps                       +15.5        -5.2         36 swaps; clk_core at SS 253.6 to 341.0 ps
                                                                 (skew 87.4) to 263.9 to 341.0 ps (77.2)
Hold swaps                             +15.5        +3.8         6 accumulator registers LVT to RVT
====================================== ============ ============ ==========================================

The hold repair before the reroute timed the moved gates' nets on the
wires of their old places. After the reroute three scan hops between
accumulator sums missed hold at FF, the worst by 5.2 ps:

.. code-block:: text

   u_accumulator/g_sum[82].u_sum_gate.icg/GCLK (ICGx5_ASAP7_75t_SL)   20.14  179.31   launch
   u_accumulator/g_sum[82].sum[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     31.56  213.61
   u_accumulator/g_sum[88].sum[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)      0.23  213.84
   u_accumulator/g_sum[88].u_sum_gate.icg/GCLK (ICGx5_ASAP7_75t_SL)   38.53  220.78   capture
   slack (VIOLATED)                                                            -5.20

Each launching register's output is wired straight to the next scan
input, so there is no cell on the path to slow but the launching register.
A hold buffer would need new wires and another reroute of about 45 minutes,
so ``eco_clock.tcl`` gives the launching register of every hold path under
5 ps the next slower threshold, and keeps the swap only while setup stays
above 10 ps. Six registers went from LVT to RVT and the worst hold became
+3.8 ps, under the 5 ps that the stage aims at: the worst path's launching
register is RVT already.

4. Own checks and views
=======================

The project's own checks ran on K5's final database and SPEF with
``BUILD=build/k5`` at commit 7828393, beside sign-off run X23. Their
results are given in the following table.

===================== ========== ===============================================
Check                 Result     Figures
===================== ========== ===============================================
``check-design``      pass       utilization 52.78%, SLVT 0.86% by count
                                 (1.71% by area), aspect 1.9889, middle band
                                 43.97%
``check-floorplan``   pass       16 chains, 19,286 scan flops
``check-clock``       pass       clk_core at SS 263.9 to 341.0 ps, skew 77.2
                                 ps; TT 207.2 to 280.9 ps, skew 73.7 ps; FF
                                 178.1 to 250.9 ps, skew 72.8 ps; clk_ring
                                 187.7 to 207.8 ps at SS, skew 20.1 ps
``stack-timing``      pass       report hop +178.3 ps setup at SS, +52.2 ps
                                 hold at FF; ring hop +4,507.1 and +115.3 ps;
                                 scan hops +9,501.8 and +63.3 ps
``scan-sim``          pass       16 chains, 19,286 flops, 8,640 shifts, no
                                 wrong or unknown bit
``fourstate``         pass       2,003 core and 379 ring samples, none unknown
``hops``              pass       chain 2 cycles, ring 3 cycles, sums under
                                 back-to-back adds
===================== ========== ===============================================

Run V4 wrote the hand-off views of K5 with ``make views BUILD=build/k5
VIEWS_JOBS=3`` and timed the two-instance stack on them with ``make
views-stack BUILD=build/k5``. The abstract and pin checks passed, and every
port arc of the 12 Liberty views lay within 2.4 ps of the block's own
timing (limit 5 ps; worst on the setup arc of ``rst_core_n`` in ``shift``
at FF). On the views the report hop has +176.3 ps of setup at SS and
+102.5 ps of hold at FF, the ring hop +4,510.3 and +117.7 ps, and the 16
scan hops +9,501.6 and +65.3 ps.

5. Sign-off
===========

Run X23 is ``signoff run signoff/pmi.toml -D build=build/k5 --record
--out /var/cache/oldcastle-build/x23``, the command that ``make signoff``
calls, in a checkout of commit 7828393 whose content stamps equal K5's
stages; the own checks of section 4 ran beside it instead of after it. It
took 9,310 s and ended in SIGNOFF FAIL. Every check that judges the design
passed; the two failed items are the rows of the pending list, written for
K2's misses in run X21:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 5989 s
           fail pending/*: nothing fails under the pending row pmi:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 8298 s
           fail pending/*: nothing fails under the pending row pmi:clocks: remove the row
   SIGNOFF FAIL pmi (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures of X23 against X21 on K2 are given in the following table.

=================================== =========================== ========================
Figure                              X21 (K2)                    X23 (K5)
=================================== =========================== ========================
Setup, func SS                      +17.5 ps                    +15.5 ps
Hold, FF, both modes                -0.68 ps (``scan_in[1]``)   +3.8 ps (accumulator
                                                                scan hop)
Clock-pin slew at TT, worst         68.8 ps, 57 pins over       54.7 ps, none over 60 ps
                                    60 ps
Sign-off cell count                 159,340                     159,339
Routing                             0 opens, shorts, rules      0 opens, shorts, rules
                                                                on 178,095 nets
DRC, LVS, gatesim, rtl, electrical  pass                        pass
IR drop, VDD and VSS                0.78%, 0.75%                0.78%, 0.75%
Power at TT, cell leakage           121 mW, 1.6 mW              121 mW, 1.6 mW
=================================== =========================== ========================

The hold path that X23 reports worst is the one that the ECO's hold swaps
left at +3.8 ps, ``u_accumulator/g_sum[82].sum[12]`` to the scan input of
``g_sum[88].sum[14]``, with the same slack as the flow's timing. The worst
clock pin, 54.7 ps at ``u_accumulator/g_sum[38].sum[0]``, is on a gate that
was 5.3 um from its registers and did not move.

The pending list was removed after X23 (commit cff20af). Run X24, ``--only
slack,clocks`` on the same layout at that commit, passed slack with 36 of
36 items and clocks with 16 of 16, and ended in SIGNOFF PARTIAL, as a run of
two checks does.

Run X25 is ``make signoff BUILD=build/k5
SIGNOFF_OUT=/var/cache/oldcastle-build/x25`` in a checkout of commit
1a18dcf, with no pending list. The content stamps of every stage equalled
K5's, so make rebuilt nothing. The sign-off command took 8,408 s and ended
as follows, with the same figures as X23 (setup +15.5 ps, hold +3.8 ps on
the same scan hop, clock-pin slew 54.7 ps, IR drop 0.78% and 0.75%, power
121 mW). Its ``--record`` wrote the same 17 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4331 s
   PASS  clocks       16 of 16 items passed, 6650 s
   PASS  routing      6 of 6 items passed, 8408 s
   SIGNOFF PASS pmi: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` then ran in its sequence after the
sign-off command, and each passed with the figures of section 4
(check-floorplan, check-design, check-clock at SS, TT and FF, stack-timing,
scan-sim, fourstate and hops). The whole make run took 3 h 0 min.

6. Not checked
==============

K5 was not rebuilt from an empty folder. Run K6 (record K6), ``make BUILD=build/k6
THREADS=8 build/k6/6_final.gds`` from an empty folder at commit 1a18dcf,
did not reach the final stage. Its synthesis gave K5's netlist with the
internal cell and net numbers in another order (the same lines once the
numbers are masked and sorted), and its placement and routing therefore
differ in detail. It routed with no violation in 44 min 39 s (25.0 GB
peak), and the ECO stage read setup -3.6 ps and hold -22.2 ps on its
extraction, against +17.5 and +1.2 ps for K2. The ECO moved 38 clock gates
and then stopped in ``repair_design``, which ran because seven slew misses
remained after the threshold swaps:

.. code-block:: text

   ECO clock gates: 38 moved, 0 copied
   ECO after threshold swaps: 7 slew and 0 capacitance misses, hold -22.2 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew2064/Y' and net 'net2064' at grid (107445, 11115): found route to 1 pins, expected 21

On K2 no slew or capacitance miss remained, so the release's ECO never ran
``repair_design`` after moving gates. The committed ECO stage therefore
does not yet rebuild a layout from an empty folder, and K5 stands on its
kept build folder, whose content stamps equal those of the release commit. The tree-stage cause
of the misplaced gates (``gate_split.tcl``) is unchanged.
