.. ============================================================================
.. C1-first-tree.rst      First clock tree and global route on run P2
.. ============================================================================

=======================================
C1: First Clock Tree and Global Routing
=======================================

Run C1 took the placed database of run P2 (rebuilt from commit 061e789) through the draft
clock-tree stage (``flow/cts.tcl``) and the global-routing stage
(``flow/global_route.tcl``). The SRAM clock pins were taken off before the
tree was built and hung on the nearest leaf of the register tree after it.
The hold stage was started on the result and stopped after 25 minutes in its
first iteration, so the global route ran on the tree without hold repair.

Latency and skew, from a session with the SS corner alone and placement
parasitics, are listed in the following table.

===================================== ============ ============
Figure                                SS           FF
===================================== ============ ============
Least register latency, clk_core      503 ps       about 330 ps
Register tree leaf latency            628 ps       459 ps
Latest SRAM clock pin                 724 ps       n/a
Latency, clk_ring                     137-258 ps   n/a
Hold violations (endpoints)           n/a          3,650
Worst hold slack                      n/a          -107 ps
===================================== ============ ============

The tree misses the 350 ps insertion limit by far. Two causes were read from
the clock paths. The lane's single clock gate drives about 10,000 flops, so
its own tree is eight levels deep. To balance it, the tree builder put 15
BUFx12f delay buffers (255 ps at SS) ahead of the register tree. The balance
holds at SS only, since at FF the delay chain shrinks less than the gated
path, and lane flops then clock 125 ps before the ungated ones. That gap
gives most of the hold violations: 2,462 on scan inputs, 901 on data inputs
and 287 on SRAM inputs. The SRAM clock pin also loads 25 fF, as much as 60
flops, and the leaf that carried SRAM 1 added 74 ps.

The fixes for the next tree are a buffer of its own for each SRAM clock pin,
BUFx16f and BUFx24 in the tree's buffer list, and the kit's hold buffers
(HB1 to HB4) freed for hold repair, each of which replaces three or four
plain buffers on a scan hop. A shallower gated tree needs the lane's clock
gate split by region, which is not done yet.

Global routing had no overflow in 1.5 minutes, with 1.86 m of wire on M2 to
M7 and these layer loads::

  M2   52.02%   M3   43.30%   M4   21.99%
  M5   17.06%   M6    7.13%   M7    2.20%

Setup WNS at global route was -1,259 ps, TNS -2,797,235 ps, and hold WNS
-154.6 ps with both corners loaded.

Detailed routing of the same global route (run R1, 6 threads) reached zero
violations after 1 hour 40 minutes: 40,268 markers after the first pass,
4,262 after the second, 2,193 after the third and none after the sixth. The
filler step then stopped with ``DPL-0050 No fillers found for SLVTN``,
because repair had placed SL and R cells, and the stage wrote no database.
The stage now writes the routed database before filler and places the
fillers of every threshold flavour.
