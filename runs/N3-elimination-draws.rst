.. ============================================================================
.. N3-elimination-draws.rst  Record of run N3: draws of the elimination lane
.. ============================================================================

========================================
Run N3: channel-class draws, elimination
========================================

Run N3 is ``make model-draws`` on the model of commit c814480, whose lane
forms each layer's Schur complement by division-free elimination with
20-bit entries (Oldcastle-PMI Precoder Search Engine, sections 3.6 to 3.8).
It ran as ``python3 model/check_numerics.py --only-classes --channels 1000
--workers 6``, on the 42,000 channels of runs N1 and N2 (the same seeds),
against floating point MMSE from the 24-bit covariance and against the
arithmetic of release 1.0.1.

1. Output
=========

.. code-block:: text

   PASS  1000 channels a class and SNR, 10 to 40 dB: no choice loses over
         0.25 bit where release 1.0.1 lost no more  (42000 channels)
   PASS  every class, 10 to 40 dB: no higher rank than the floating point
         best costs over 0.25 bit  (0 of 42000 channels, worst 0.00 bits)
   PASS  rank-one and K = 20 dB channels at 25 to 40 dB: no layer over 24
         LSB above MMSE  (8000 channels, worst 7.4 LSB)
   PASS  every class, 10 to 40 dB: no layer over 24 LSB above MMSE  (42000
         channels, worst 7.4 LSB)
   4 checks, 0 failed

The higher-rank check now counts every class, as run N2 did; N1's check
counted rank-one channels only.

2. Before and after
===================

The lane of commit 603abde (runs N1 and N2) and the present lane compare
on the same draws as the following table gives.

===================================== ================= =================
Figure, 42,000 channels               Lane of 603abde   Elimination (N3)
===================================== ================= =================
Lose over a quarter bit               188               see note
Of them, where release 1.0.1 did not  59 (2.22 bits)    0
Higher rank at that cost, any class   37 (1.49 bits)    0
Worst layer above MMSE, rank one and  20.4 LSB          7.4 LSB
K = 20 dB at 25 to 40 dB
===================================== ================= =================

The check does not print the count of choices that lose more than a
quarter bit where release 1.0.1 lost more as well, so the first line was
not taken for N3.

A separate count on the same 42,000 channels and the same model found no
layer set to MI 0 by a void half or a det of 0 or less (every NOISE of the
draws is at least 4, so no loaded matrix is singular). The script was run
from a scratch folder and is not committed.

Run N3a sized the entries before the back end was written:
``study/elimination_width/draws.py`` puts an elimination with NB-bit
entries and an exact logarithm in place of the lane in the same draws
(each layer's Schur complement by elimination of the other indices in
index order, rounded once a step). It printed the following lines.

.. code-block:: text

   python3 study/elimination_width/draws.py --widths 16 18 20 22 --rules elimination --channels 1000 --workers 6
   == NB = 16, elimination
      42000 channels: 75 lose over 0.25 bit (8 where release 1.0.1 lost no
      more, worst 1.40); 62 take a higher rank at that cost (worst 2.56);
      rank one and K = 20 dB at 25 dB up: worst layer 57.6 LSB above MMSE
   == NB = 18, elimination
      42000 channels: 0 lose over 0.25 bit (0 where release 1.0.1 lost no
      more, worst 0.00); 0 take a higher rank at that cost (worst 0.00);
      rank one and K = 20 dB at 25 dB up: worst layer 24.2 LSB above MMSE
   == NB = 20, elimination
      42000 channels: 0 lose over 0.25 bit (0 ...); 0 take a higher rank
      at that cost; worst layer 6.6 LSB above MMSE
   == NB = 22, elimination
      42000 channels: 0 lose over 0.25 bit (0 ...); 0 take a higher rank
      at that cost; worst layer 2.5 LSB above MMSE

At 16 bits the elimination fails both bounds, as the Gram-domain lanes of
run N2 did. 18 bits leave a layer above the 24 LSB that the specification
states, so the lane takes 20. The lane's back end (N3) adds 0.8 LSB to the
worst layer at 20 bits. N3a ran at commit c814480 with the script of the
commit that records it, on 6 processes, about 3 minutes a width.

3. Not run
==========

The draws cover one estimate per report and the full mask. Subband and
wideband sums over many estimates, and masks, are covered by the testbench
cases, not by these draws.
