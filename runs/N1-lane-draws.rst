.. ============================================================================
.. N1-lane-draws.rst      Record of run N1: the lane's channel-class draws
.. ============================================================================

=============================
Run N1: channel-class draws
=============================

Run N1 is the run of ``make model-draws`` of commit 508ebff on the model
of commit 603abde, which 508ebff keeps: the channel-class draws of
``model/check_numerics.py`` with 1,000 channels of each class at each SNR,
run as ``python3 model/check_numerics.py --only-classes --channels 1000
--workers 5``. Each channel is one estimate, and every hypothesis is
evaluated with the model of the lane, with the arithmetic of release 1.0.1
(D used as it is), and in floating point MMSE from the 24-bit covariance.
A choice's loss is the MMSE capacity of the best hypothesis less that of
the chosen one, each layer clamped to 0 to 255 LSB.

1. Output
=========

The run printed the following lines (the class lists are folded here).

.. code-block:: text

   FAIL  1000 channels a class and SNR, 10 to 40 dB: no choice loses over
         0.25 bit where release 1.0.1 lost no more  (42000 channels, 59 lose
         more (worst 2.22 bits): Rician K = 10 dB 40 dB 1; Rician K = 20 dB
         30 dB 1; Rician K = 20 dB 35 dB 14; Rician K = 20 dB 40 dB 12; rank
         one 35 dB 1; rank one 40 dB 2; rho 0.9 35 dB 14; rho 0.9 40 dB 14)
   FAIL  rank-one channels, 10 to 40 dB: no higher rank than the floating
         point best costs over 0.25 bit  (2 of 7000 channels, worst 0.46 bits)
   PASS  rank-one and K = 20 dB channels at 25 to 40 dB: no layer over 24 LSB
         above MMSE  (8000 channels, worst 20.4 LSB)
   PASS  layers of hypotheses whose D is replaced: none over 1.0 LSB above
         MMSE  (398208 layers, worst 0.0 LSB)
   4 checks, 2 failed

The two failed checks are misses of the lane that the README lists. The
same draws with ``DETERMINANT_ENTRY_WEIGHT`` in ``model/numerics.py`` set
to 2 (at commit 354ad7e, with the rule for a used minor of 0 added) gave 49
and 8 misses, layers up to 33.6 LSB above MMSE, and replaced layers just
over 1.0 LSB above it; set to 4 they gave 81 and 1 misses and layers up to
14.7 LSB above MMSE, with both other checks passing.

The same draws on the lane of commit 6984d43 (the loading floor and the
rule for D under 64), run with its model behind a shim of the calls that
the checks make, gave 1,425 choices that lose more than release 1.0.1 (up
to 4.58 bits, from 25 dB up, 355 of them on rho 0.9 at 40 dB), 30 rank-one
channels that take a higher rank at a cost of over a quarter bit (worst
0.83 bit), and layers up to 30.0 LSB above MMSE.

2. Cause of the misses
======================

Every choice that loses more than release 1.0.1 has a best hypothesis whose
D is a few LSB. D's own rounding, up to 1/2 LSB plus the roundings of C_3
and v, is then about as large as the difference between a D that the
arithmetic determines and one that is mostly rounding, which the estimate W
cannot tell apart, so it replaces both. The rank-one misses are rank-2
hypotheses whose weak layer's diagonal is a few hundred LSB, where the
rounding of the 16-bit normalized entries moves the strong layer's SINR by
slightly more than W allows. A lane without these misses needs more
fraction bits in C_k, v and D and more than 16 bits in the normalized
entries, which changes the minors and determinant units and their timing.
