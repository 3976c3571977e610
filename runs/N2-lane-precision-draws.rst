.. ============================================================================
.. N2-lane-precision-draws.rst  Record of run N2: lane precision draws
.. ============================================================================

===================================
Run N2: lane precision on the draws
===================================

Run N2 is the channel-class draws of run N1 (1,000 channels of each of six
classes at each of 10 to 40 dB SNR per element, 42,000 channels, the same
seeds) on variants of the lane's arithmetic, run by
``model/lane_width_draws.py`` on the model of commit 14e4cf8, on 6
processes:

.. code-block:: text

   python3 model/lane_width_draws.py --widths 16 18 20 22 --channels 1000 --workers 6
   python3 model/lane_width_draws.py --widths 12 14 16 --rules root --channels 1000 --workers 6
   python3 model/lane_width_draws.py --widths 12 14 16 18 --rules givens --channels 1000 --workers 6

The script is committed with this record. The first command ran before
its root variant was added, which changes nothing else in it. The script
changes nothing in the model. It replaces steps of
``model/numerics.py`` inside its own process only, and the draws, the
floating point reference and release 1.0.1's arithmetic are those of
``model/check_numerics.py``. The variants are the following.

============ ===================================================================
Variant      Arithmetic
============ ===================================================================
NB, plain    Specification 3.6 to 3.8 with NB-bit normalized entries (14 and 16
             replaced by NB - 2 and NB, and the roundings of C_k, v and D by
             NB - 1 bits), D used as it is. NB = 16 is release 1.0.1.
NB, estimate The same, with the estimate W of D's rounding error and its rules
             (2^15 and 2^14 replaced by 2^(NB - 1) and 2^(NB - 2)). NB = 16 is
             the present lane.
NB, root     F = H W / 32, whose Gram F^H F is G, rounded to NB-bit entries at
             the scale of the largest loaded diagonal; the loaded Gram of the
             rounded F, its inverse and each layer's SINR in double precision,
             and MI rounded to Q3.5. It stands for a lane that works on the
             channel's square root, not for a design.
NB, givens   The same F, rounded alike, in [F, 0; sqrt(L) I, I], brought to
             upper triangular form by complex Givens rotations (4 r of them
             for rank r). The cosines, sines and every rotated entry are
             rounded to NB - 1 fraction bits. The top rows of the right block
             are then Q2^H, with Q2 = sqrt(L) R^-1, and SINR_k + 1 is one over
             the squared norm of its column k. Norms, square roots and the
             final division and logarithm are in double precision.
============ ===================================================================

1. Output
=========

Each line gives the choices that lose more than a quarter bit against the
floating point best, those of them where release 1.0.1 lost no more, the
choices of a higher rank than the best at that cost, and the worst layer
above its MMSE value on rank-one and K = 20 dB channels at 25 to 40 dB.

============ ========= ================= =============== ==============
Variant      Lose more Of them, where    Higher rank     Worst layer
             (worst)   1.0.1 did not     (worst)         above MMSE
============ ========= ================= =============== ==============
16, plain    1,391     0                 1,278 (11.94)   255.0 LSB
16, estimate 188       59 (2.22 bits)    37 (1.49)       20.4 LSB
18, plain    553       276 (11.87)       539 (11.87)     255.0 LSB
18, estimate 31        6 (0.83)          6 (0.87)        17.6 LSB
20, plain    177       105 (6.72)        177 (6.87)      220.8 LSB
20, estimate 0         0                 0               13.9 LSB
22, plain    125       74 (6.31)         125 (6.35)      92.3 LSB
22, estimate 0         0                 0               12.9 LSB
12, root     0         0                 0               9.1 LSB
14, root     0         0                 0               9.1 LSB
16, root     0         0                 0               9.1 LSB
12, givens   173       152 (0.95)        42 (0.95)       81.3 LSB
14, givens   0         0                 0               38.6 LSB
16, givens   0         0                 0               11.5 LSB
18, givens   0         0                 0               9.0 LSB
============ ========= ================= =============== ==============

The line of the present lane (16, estimate) gives N1's 59 choices. Its
37 choices of a higher rank count every class, where N1's check counted
only the 2 on rank-one channels. A run of 30 channels a class and SNR gave
3, 79 and 358 losing choices for the root variant at 10, 8 and 6 bits, so
the width takes effect there. Its worst layer reads 9.1 LSB at 12, 14 and
16 bits alike.

2. Findings
===========

On the Gram matrix, no width alone mends the lane. With D used as it is,
a hypothesis with more layers than the channel carries still has a D of a
few LSB at 22 bits, because D keeps only 2 (NB - 1) fraction bits of a
product of four entries, and 125 rank-one channels at 40 dB take a higher
rank than the best.
With the rounding estimate, 20-bit entries meet both bounds that the lane
must meet, and 18 bits leave 6 and 6 choices.

On the channel's square root, 12-bit entries meet both bounds with exact
arithmetic after them. Rounding F moves the eigenvalues of F^H F that lie
near the loading by about the square of F's rounding, where rounding the
Gram matrix moves them by about its rounding. With every rotation rounded
as well, 14 bits meet both bounds, and 16 bits keep every layer of the
rank-one and K = 20 dB channels within 11.5 LSB of MMSE. Each layer's SINR
then comes from a norm, with no determinant or minor, so no rule on a
small D is needed.

The minors and determinant units hold 12,220 um2 of K13d's 35,900 um2 of
synthesized area (``1_synth_stat.txt``, with the SRAMs). Their products
grow with the square of the operand width, so 20-bit entries would add
several thousand um2, while the routed design has about 1,470 um2 (2
points of the core) below the specification's 55% bound on the frozen
outline. This is an estimate from the synthesized areas, and no 20-bit
lane was synthesized.

3. Area of a rotation datapath
==============================

``study/givens_pair`` holds a pipelined datapath that applies one complex
Givens rotation (real cosine, complex sine) to one pair of complex entries
a clock, with 12 real products, rounding and saturation, in four register
stages. ``study/givens_pair/run.sh`` checks it on 10,000 random vectors
against integer arithmetic in Icarus (it also fails on a copy of the
testbench with one sign of the reference flipped), maps it with Yosys and
ABC to the RVT and LVT cells at SS, and times it in OpenSTA with an ideal
941 ps clock and no wire. It printed:

.. code-block:: text

   abc 941 width 16:    Chip area for module '\givens_pair': 2188.399680, worst slack max -112.9
   abc 941 width 14:    Chip area for module '\givens_pair': 1730.806380, worst slack max -112.5
   abc 820 width 16:    Chip area for module '\givens_pair': 2206.085220, worst slack max -13.1
   abc 820 width 14:    Chip area for module '\givens_pair': 1735.909380, worst slack max -21.4

ABC's delay target leaves out the flops' clock-to-output and setup
times, so the 820 ps target is the nearer one, and neither width closes
941 ps even there. A lane on the Givens variant rotates up to 3,776 entry
pairs an estimate (up to 4 r (r (r + 1) / 2 + r^2) for a hypothesis of rank
r), and an estimate has 396 clk_core cycles at the present report
interval, so it needs about ten such datapaths, 17,000 to 22,000 um2 before
the angle computation. That is more than the 12,220 um2 of the present
minors and determinant units, which the Gram and covariance units (4,720
um2) would only partly offset. Hypotheses of rank 1 and 2 have closed
forms that need no rotation, and ranks 3 and 4 alone rotate up to 2,624
entry pairs, about seven datapaths or 15,000 um2, again before the angle
computation. Whether such a lane fits the outline is therefore not
settled by these figures.

``study/cordic_pair`` does the same rotation with three CORDIC rotators
(the bottom entry's phase, then the real rotation of the real and of the
imaginary parts), given the angles as direction bits, with the gain
compensated by shifts and adds. ``study/cordic_pair/run.sh`` checks it on
10,000 random vectors against floating point within 5 LSB (worst 4.5 LSB
at 16 bits, 3.9 LSB at 14 bits), sees the check fail with one direction
bit of the reference flipped, and maps and times it as above. With two
micro-rotations a stage it printed:

.. code-block:: text

   width  abc per_stage stages latency  cells      area flops   slack
      16  820         2      8      19  14604 2055.911220  1602  -100.5
      14  820         2      7      17  11395 1611.017100  1262   -72.1

With three or four micro-rotations a stage it missed by 460 to 880 ps. In
this flow a CORDIC rotation is thus no smaller than the multiplier form,
because its flops and its 18-bit adders, which ABC maps as ripple chains
(README, known weaknesses), cost as much as the products. Neither form
was given the carry-select adders that the Gram and covariance units use.

4. Not run
==========

No RTL, model or specification change follows from this run. The givens
variant fixes only the widths of the rotations, and no design of its
angle computation, norms, reciprocal and logarithm in fixed point or its
schedule was made. Neither rotation datapath was closed at 941 ps, and
the CORDIC one was not tried with one micro-rotation a stage. The root variant takes
the channel rows H, which the lane does not receive today, since its input
is the covariance of the estimate.
