.. ============================================================================
.. X2-first-signoff.rst   Whole sign-off run of the F1 layout
.. ============================================================================

===================================
X2: Whole Sign-off of the F1 Layout
===================================

Run X2 is ``signoff run signoff/pmi.toml -j 8`` on the routed and streamed
layout of run F1 (commit 84cc827), with the configuration of commit 64537de,
in both modes (``func``, ``shift``) at SS, TT and FF. Every check ended
except the constraints audit (``sdc``), which was still running after
2 h 40 min when the run was stopped to free memory for the ECO run E1. The
run is not signed off. Run X3 repeated only the crossings check after the
crossings were listed (commit a5f34c8).

1. Results
==========

The following table gives every check of the run.

============ ========= ================================================================
Check        Result    Figures and cause
============ ========= ================================================================
lock         pass      2 of 2
size         open      189,530 cells against 150,000 (``pmi:size``)
design       pass      14 of 14
coverage     pass      5 of 5
bench        pass      16 of 16
structure    pass      6 of 6
placement    pass      4 of 4
equiv        pass      6 of 6
crossings    fail      182 crossings unlisted; X3 with the list: pass, 8 of 8
mutants      pass      2 of 2, survivors in the README
rtl          open      1,124 of 17,562 registers differ (``pmi:rtl:registers``)
gatesim      pass      24 of 25 items; the 25th failed only because its open row
                       was still listed, and the row was removed
grid         pass      7 of 7
macros       pass      7 of 7
power        pass      4 of 4, 125 mW on the workload at TT
electrical   fail      slew 0.80 ns on a cloned clock-gate enable, one net 0.7 fF
                       over its capacitance limit
parasitics   pass      3 of 3
slack        open      25 of 36 items (section 2)
corners      pass      11 of 11
ir           pass      0.78% on VDD, 0.83% on VSS, fed at the M7 pins
lvs          pass      7 of 7, connectivity to the cells' pins
drc          pass      3 of 3, on 177 of the die's 882 windows
============ ========= ================================================================

2. Timing
=========

The following table gives the worst slack of each failing timing item.

=========== ======== ============ ============= ==========================================
Mode        Corner   Setup (ps)   Hold (ps)     Worst path
=========== ======== ============ ============= ==========================================
func        SS       -1,077       -32.8         determinant vector slice to first sum
func        TT       -483         -31.8         same path
func        FF       -181         -30.1         selector position to best value
shift       SS       -109         -32.8         rst_core_n through the test bypass
shift       TT, FF   pass         -31.8, -30.1  scan_in[15] into the ring chain
=========== ======== ============ ============= ==========================================

At func SS, 6,535 of 36,408 endpoints miss setup. ``est_ready`` misses its
output budget by 70.6 ps. Every hold miss but eight small ones at FF (down
to -5.6 ps) is the path from ``scan_in[15]`` into the ring chain, which the
flow's SDC timed against ``clk_core`` and so never repaired.

3. Changes that follow
======================

- The flow SDC now times ``scan_in[15]`` and ``scan_out[15]`` against
  ``clk_ring`` (commit d9b0100). The same commit bounded the static resets
  in shift mode by 6 ns; the early run X6 failed that against the locked
  limit of 0.941 ns on max_delay, and the bound was withdrawn.
- The configuration and status handshakes are listed as crossings (commit
  a5f34c8).
- The hold stage runs ``repair_design`` after the tree, and the ECO stage
  does the same on the routed database (run E1).
- The lane's arithmetic and the synthesis script were changed for setup
  (runs S6 to S11).

4. Not checked
==============

The constraints audit did not end, so the open ``pmi:sdc`` rows were not
judged in this run. DRC ran on a sample of the die's windows, as the command
does by default. The layout with the ECO and the changed SDCs has not had a
sign-off run.
