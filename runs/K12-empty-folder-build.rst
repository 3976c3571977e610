.. ============================================================================
.. K12-empty-folder-build.rst  Build of K11b's flow from an empty folder
.. ============================================================================

===============================================
K12: Build of K11b's Flow from an Empty Folder
===============================================

1. Run
======

K12 ran ``make gds`` in a fresh clone at commit a51316b, with ``build/`` a
link to an empty folder, at 8 threads. Commit a51316b differs from 73e6484,
at which ``make signoff`` gave SIGNOFF PASS on layout K11b (run X28), only
in records and documents. K11b's folder had been built by three runs of
``make`` at three commits (records K10 and K11), so K12 checks that one
build from an empty folder gives the same layout.

The stages ended at the times in the following table (by the machine's
clock, from 21:39).

============================ ========= ===================================================
Stage                        Ended     Compared with K11b's folder
============================ ========= ===================================================
Synthesis, floorplan         21:41     ``1_synth.v`` byte for byte equal
Placement                    22:22     ``3_place.odb`` byte for byte equal
Clock trees, hold            22:33     ``4_1_tree.odb`` and ``4_cts.odb`` byte for byte equal
Global route                 22:41     log equal but for run times (setup +10.03 ps, hold
                                       +10.02 ps, 6 hold buffers); the database differs
Detailed route, filler       23:06     0 violations, 25.2 GB peak; the extraction of the
                                       ECO's first session equal but for its date line
ECO, slew, final, stream     23:49     ``6_final.def``, ``6_final.v`` and ``6_final_pg.v``
                                       byte for byte equal; ``6_final.spef`` equal but for
                                       its date line
============================ ========= ===================================================

The global route databases differ in content, though every figure in the
two logs is equal; the databases of the later stages are compared by
their extraction, DEF and netlist instead.

The whole ``make gds`` took 2 h 10 min. The streams have the same size
and differ in 882 bytes from byte 18 on, where the GDS header holds its
dates; they were not compared shape by shape. ``make signoff`` has not
run on K12's folder. Since its DEF, netlists and extraction equal those of
K11b, on which run X28 gave SIGNOFF PASS, that run is expected to give the
same verdict, and it is the step before release 1.0.2 is tagged.
