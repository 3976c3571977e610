.. ============================================================================
.. specification.rst      Oldcastle-PMI block specification
.. ============================================================================

=====================================
Oldcastle-PMI Precoder Search Engine
=====================================

1. Overview
===========

Oldcastle-PMI (``pmi``) selects the rank and the Type I single-panel precoder
that give the highest mutual information for one downlink component carrier.
The channel estimator writes one 4-Rx by 4-port estimate per two resource
blocks, up to 137 estimates per report. The block forms the port covariance of
each estimate, evaluates every allowed codebook hypothesis of ranks 1 to 4 with
an MMSE receiver, sums the per-layer mutual information per subband and over
the whole band, and sends a 64-bit report on a chain that runs through the four
stacked instances of the modem.

The block is hardened as one flat ASAP7 macro at 1.0625 GHz (941 ps at the SS
corner, 0.63 V, 100 C). It contains ten ``fakeram_256x128`` SRAMs. The number of
hypothesis lanes is the package parameter ``LANES`` (1 to 4).

The following table lists the units.

==================== =========================================================
Unit                 Function
==================== =========================================================
``estimate_buffer``  Input registers, report framing, two banks of four SRAMs
``sequencer``        Reads one estimate per step, issues hypotheses to lanes,
                     runs subband and report boundaries
``covariance_unit``  Hermitian port covariance of each estimate
``hypothesis_lane``  Precoding, noise loading, diagonal of the inverse by elimination, MMSE
                     SINR and mutual information, one layer per cycle
``accumulator``      Running subband sums in flops, flush to SRAM 8,
                     wideband read-modify-write of SRAM 9
``selector``         Rank, wideband beam and per-subband co-phasing, report
                     packing, 2-entry report queue
``report_link``      Report chain stage, round-robin between forwarded and own
                     reports
``ring_stop``        Ring frame stage in the ``clk_ring`` domain
``register_file``    Configuration and status registers, ``clk_ring`` domain
==================== =========================================================

2. Ports
========

All ports are listed in the following table. Data buses are little-endian
packed vectors.

=================== ===== ===== ======= ======================================
Port                Dir   Width Edge    Description
=================== ===== ===== ======= ======================================
``clk_core``        in    1     west    Core clock, 941 ps
``clk_ring``        in    1     west    Ring clock, 5.0 ns, asynchronous
``rst_core_n``      in    1     west    Core reset, active low
``rst_ring_n``      in    1     west    Ring reset, active low
``scan_enable``     in    1     west    Scan shift enable
``test_mode``       in    1     west    Test mode (reset bypass, gates open)
``est_valid``       in    1     west    Estimate word valid
``est_ready``       out   1     west    Estimate word accepted when both high
``est_data``        in    128   west    One Rx row, four complex port values
``est_tone``        in    8     west    Estimate index, 0 to 136
``est_row``         in    2     west    Rx row, 0 to 3
``est_last``        in    1     west    Last word of a report
``rpt_in_valid``    in    1     south   Report from the instance below
``rpt_in_data``     in    64    south   Report
``rpt_in_ready``    out   1     south   Report accepted when both high
``rpt_out_valid``   out   1     north   Report to the instance above
``rpt_out_data``    out   64    north   Report
``rpt_out_ready``   in    1     north   Report accepted when both high
``ring_in_valid``   in    1     south   Ring frame valid, one cycle a frame
``ring_in_data``    in    48    south   Ring frame
``ring_out_valid``  out   1     north   Ring frame valid
``ring_out_data``   out   48    north   Ring frame
``scan_in``         in    16    south   Scan chain inputs
``scan_out``        out   16    north   Scan chain outputs
=================== ===== ===== ======= ======================================

The ``est_*`` and ``rpt_*`` ports are timed by ``clk_core``, the ``ring_*``
ports by ``clk_ring``. In the RTL ``scan_out`` is tied low and ``scan_in`` is
not read. The chains are inserted by the flow (section 11).

3. Number formats
=================

3.1 Conventions
---------------

All values are two's complement integers with an implied binary point. Qm.n
denotes n fraction bits. ``rne(x, n)`` is x divided by 2^n and rounded to the
nearest integer, ties to even. ``sat_w(x)`` clamps x to the signed w-bit range,
``usat_w(x)`` to 0 .. 2^w - 1. ``msb(x)`` is the index of the highest set bit
of a positive integer. Every narrowing uses ``rne``, and only the values
written with ``sat_w`` or ``usat_w`` saturate. Every other sum and product is
exact, so that the RTL and the model agree bit for bit.

3.2 Estimate word
-----------------

An estimate word carries one Rx row ``r`` of estimate ``t``: the channel
coefficients H[r][p] for ports p = 0 to 3. The following table gives the
layout of ``est_data``.

============================ ================================================
Bits                         Content
============================ ================================================
``[32p+15 : 32p]``           Re H[r][p], signed 16 bits, Q1.15
``[32p+31 : 32p+16]``        Im H[r][p], signed 16 bits, Q1.15
============================ ================================================

3.3 Covariance
--------------

The covariance unit forms R = H^H H for each estimate. Its entry R[p][q] is
computed exactly as

.. code-block:: text

   Sre = sum over r of ( Hre[r][p]*Hre[r][q] + Him[r][p]*Him[r][q] )
   Sim = sum over r of ( Hre[r][p]*Him[r][q] - Him[r][p]*Hre[r][q] )
   Rre[p][q] = sat_24(rne(Sre, 10))
   Rim[p][q] = sat_24(rne(Sim, 10))

The four diagonal entries are real (their imaginary part is zero) and the six
entries with p < q are kept. R[q][p] is the conjugate of R[p][q].

3.4 Codebook and hypothesis index
---------------------------------

The hypotheses are the Type I single-panel precoders for four ports with
(N1, N2) = (2, 1) and (O1, O2) = (4, 1), codebook mode 1, as defined in 3GPP
TS 38.214, section 5.2.2.2.1. Each precoder entry is a unit-magnitude value
e^(j pi m / 4), stored as its phase index m (0 to 7). The codebook scale of
1/sqrt(4r) is not applied to W; it is applied to the noise instead
(section 3.6).

With l = i1,1 (0 to 7) and n = i2, the columns of W are built from
v(l) = [0, l] and phi(n) = 2n as phase indices, all modulo 8:

.. code-block:: text

   col(l, n)      = [0, l, 2n, 2n + l]
   colneg(l, n)   = [0, l, 2n + 4, 2n + 4 + l]

Element p of a column is the phase index of port p. Layer k of a hypothesis
is its column k in the order of the following table.

The hypothesis index h, rank r and the columns of W are listed in the
following table.

====== ============================ ========= ======================================================
Rank   h                            Count     Columns
====== ============================ ========= ======================================================
1      4 i1,1 + i2                  32        col(l, n); i2 = 0 to 3
2      32 + 4 i1,1 + 2 i1,3 + i2    32        col(l, n), colneg(l', n); l' = l (i1,3 = 0) or l + 4 (i1,3 = 1); i2 = 0, 1
3      64 + 2 i1,1 + i2             16        col(l, n), col(l + 4, n), colneg(l, n); i2 = 0, 1
4      80 + 2 i1,1 + i2             16        col(l, n), col(l + 4, n), colneg(l, n), colneg(l + 4, n); i2 = 0, 1
====== ============================ ========= ======================================================

The group of a hypothesis is the set of hypotheses with the same rank, i1,1
and i1,3. Its members differ only in i2 and occupy consecutive indices (four
at rank 1, two at ranks 2 to 4).

3.5 Precoded Gram matrix
------------------------

For columns a and b (0 <= a <= b < r) with phase indices m_a[p] and m_b[q],
the Gram entry G[a][b] = sum over p, q of R[p][q] e^(j pi (m_b[q] - m_a[p]) / 4).
Each term is split by the parity of d = (m_b[q] - m_a[p]) mod 8:

.. code-block:: text

   d even:  E += R[p][q] * j^(d/2)            (exact)
   d odd:   O += R[p][q] * j^((d-1)/2)        (exact)
   K = 46341                                   (1/sqrt(2) in Q0.16)
   Gre[a][b] = Ere + rne(K * (Ore - Oim), 16)
   Gim[a][b] = Eim + rne(K * (Ore + Oim), 16)

Here 1/sqrt(2) is taken as K/2^16, and the product with K is rounded once per
part. On the diagonal the imaginary part is zero and is not kept. E and O fit
in 30 bits signed.

3.6 Noise loading and normalization
-----------------------------------

The register ``NOISE`` holds sigma^2 in units of the covariance LSB (24 bits,
unsigned). The lane loads L = 4 r sigma^2 on the diagonal:
A[c][c] = G[c][c] + L for c < r, and A[a][b] = G[a][b] off the diagonal.

The r by r matrix A is then normalized to 20 bits. M is the largest A[c][c]
for c < r. The exponent is e = msb(M) for M > 0 and e = 0 for M <= 0 (M can be
negative only for a covariance that is not positive semidefinite). Each part
x of every entry of A is mapped to

.. code-block:: text

   n(x) = sat_20(x * 2^(18 - e))           e <= 18, exact
   n(x) = sat_20(rne(x, e - 18))           e > 18

The result is the Hermitian matrix X. Its diagonal entries X[c][c] lie in
0 .. 2^19 - 1, the largest in 2^18 .. 2^19 - 1. The entries X[i][j] with i < j
are complex, and X[j][i] is the conjugate of X[i][j]. For r < 4 the matrix is
padded to 4 by 4 with X[c][c] = 2^18 and X[i][c] = 0 for c >= r. A padded
index changes no SINR of a used layer (section 3.7). The loading L is not
normalized. The back end applies it and e (section 3.8).

3.7 Elimination
---------------

The lane computes the MMSE SINR of layer k as SINR_k + 1 = S_k / L, where
S_k = 1 / [A^-1][k][k] is the Schur complement of the other layers in A. It
forms S_k by Gaussian elimination without division, in two halves of two
pivot steps each. The following table gives the pivots of each half and
the pair of layers that it leaves.

====== ================ ============ ==========
Half   First pivot p    Second q     Pair s, t
====== ================ ============ ==========
0      3                2            0, 1
1      0                1            2, 3
====== ================ ============ ==========

A pivot step on p over the index set I (the indices not yet eliminated,
p excluded) forms, for i <= j in I,

.. code-block:: text

   Y[i][j] = X[p][p] X[i][j] - X[i][p] X[p][j]          (exact; real for i = j)
   f       = msb( largest Y[i][i] over I )
   X'[i][j] = n_f(Y[i][j])                               (each part)

where n_f is the mapping of section 3.6 with f in place of e. The first step
of a half runs on X over the three indices other than p, and the second on
X' over the pair. Each step multiplies the Schur complement by X[p][p] and
scales it to 20 bits, so that its largest diagonal again has its leading one
at bit 18. The half then forms

.. code-block:: text

   det = X''[s][s] X''[t][t] - |X''[s][t]|^2            (exact)
   Pi  = X[p][p] X'[q][q]                                (exact)

and for layer s, with C_s = X''[t][t] (layer t alike, with C_t = X''[s][s]),

.. code-block:: text

   SINR_s + 1 = det 2^(e + f1 + f2 - 54) / (L Pi C_s)

where f1 and f2 are the exponents of the half's two steps. A half is void
where a pivot X[p][p] or X'[q][q] is 0 or less, or where a step's largest
Y[i][i] is 0 or less. These arise only where the rounded matrix is not
positive definite. A padded pivot scales the other entries by 2^18 and f
undoes it exactly, so that for r < 4 each used layer's SINR is that of the
r by r matrix. Layers 0 and 1 take half 0, and layers 2 and 3 take half 1.

3.8 Reciprocal, SINR and mutual information
-------------------------------------------

det, Pi, L and C_k are first reduced to 16-bit mantissas. For a positive
integer X with eX = msb(X), the mantissa mX is

.. code-block:: text

   mX = X * 2^(15 - eX)                 eX <= 15, exact
   mX = rne(X, eX - 15)                 eX > 15
   if mX == 65536:  mX = 32768, eX = eX + 1        (mX in 32768 .. 65535, Q1.15)

For each layer k < r it computes, in one cycle of throughput:

.. code-block:: text

   if void or det <= 0:             MI = 0
   else if L == 0:                  MI = 255
   z  = mL * mPi                                    (exact, 2^30 .. 2^32 - 1)
   ez, mz                                           (mantissa of z as above)
   q  = mz * mC                                     (exact, 2^30 .. 2^32 - 1)
   eq, mq                                           (mantissa of q)
   r0 = SEED[ (mq >> 9) & 63 ]                      (Q0.16)
   s  = rne(mq * r0, 15)                            (Q.16)
   r1 = rne(r0 * (131072 - s), 16)                  (Q.16, one Newton step)
   P  = mD * r1                                     (exact, 2^29 .. 2^33)
   eP = msb(P)
   f  = (P >> (eP - 8)) & 255
   T  = 1024 (eP + eD + e + f1 + f2 - eq - ez - eL - ePi - eC - 25) + LOG2[f]   (Q.10)
   MI = clamp( rne(T, 5), 0, 255 )

where eD and mD are taken from det, ePi and mPi from Pi, and eC and mC from
C_k. ``SEED[i] = rne(2^16 / (1 + (i + 0.5) / 64))`` and
``LOG2[f] = rne(1024 log2(1 + (f + 0.5) / 256))`` are fixed tables of 64
entries of 16 bits and 256 entries of 10 bits, generated by ``model/tables.py``.
For every mq, r1 is within 5 LSB of 2^31 / mq. P is then
(SINR_k + 1) 2^(eq + ez + eL + ePi + eC + 25 - eD - e - f1 - f2), so MI is
log2(1 + SINR_k) in Q3.5, the mutual information of layer k in bits. A
hypothesis of rank r gives r values, one per cycle, in layer order.

A void half or a det of 0 or less gives MI 0 on both layers of the half.
Either arises only where the rounding of the entries leaves a matrix that is
not positive definite, and neither arose on the draws below. A positive det
with a positive largest diagonal makes both diagonals of the pair, and so
C_k, positive.

The elimination rounds only once per step, at the scale of the Schur
complement that the step leaves, so its error is that of the 20-bit entries
of X, about 2^-19 M on each eigenvalue of A. A layer whose Schur complement
lies near the loading is thus determined to within about 2^-19 M / L of
itself. The model checks of ``model/check_numerics.py`` give the following
accuracy.

* For cond(A) < 100 and every used Gram diagonal G[c][c] of at least 1,024
  LSB, MI is within 1 LSB of 32 log2(1 + SINR_k) computed in floating point
  from the unquantized Gram matrix (7,590 layers, worst 0.58 LSB). Below
  1,024 LSB the rounding of the covariance to its LSB dominates (worst 3.6
  LSB in the same draw).
* Run N3 drew 1,000 channels of each of six classes at each of 10, 15, ...,
  40 dB SNR per element, 42,000 in all: i.i.d., exponentially correlated at
  both ends with rho 0.7 and 0.9, Rician with K = 10 and 20 dB, and rank
  one. The SNR is the mean of |H[r][p]|^2 2^-10 over ``NOISE``, with
  ``NOISE`` drawn from 4, 16, 64, 256 and 1,024, and H is rounded and
  saturated to 16 bits. On these draws:

  * No choice loses more than a quarter bit against the floating point
    best where the arithmetic of release 1.0.1 lost no more.
  * No choice of a rank above that of the floating point best costs more
    than a quarter bit.
  * No layer lies more than 24 LSB above the floating point MMSE value
    clamped at 255 (worst 7.4 LSB).

4. Report search
================

4.1 Report framing
------------------

A report is up to 137 estimates. The estimator writes each estimate as four
words (rows 0 to 3) in tone order. The estimate buffer frames reports itself:

* A word with tone 0 and row 0 starts a new report. A partial report in the
  fill bank is discarded.
* Otherwise, a word is stored only if it is the next one in sequence (same
  tone, next row, or next tone and row 0) and its tone is at most 136. Any
  other word is dropped and counted in ``STATUS.dropped``.
* A word with ``est_last`` set and a row other than 3 is dropped and counted,
  even at tone 0 and row 0, and a partial fill is then kept.
* A bank closes after row 3 of a tone when ``est_last`` is set or the tone is
  136. The report then has tone + 1 estimates.
* While ``CONTROL.enable`` is 0, every accepted word is discarded and not
  counted, and a partial fill is discarded. Reports that have closed are still
  searched and sent.

``est_ready`` is a register output. It is high while a bank is free to fill or
filling and the core is out of reset (section 7.3). When a bank closes and the other bank still holds a report under
search, at most one more word is taken and held, and ``est_ready`` falls. It
rises when the searched bank is released, which is when its search ends.

4.2 Report record
-----------------

When a bank closes, the core requests a configuration snapshot (section 7.2).
The report's record holds its length N and the snapshot of the active
``SUBBAND``, ``NOISE``, ``MASK0`` to ``MASK2`` and ``CONTROL.carrier``
(section 6.2), and it travels with the report to the selector. A ``COMMIT``
write that reaches the register file before the bank closes applies to that
report. A ``COMMIT`` that lands within 200 core cycles after the close may or
may not apply, and a later one never changes the report. Writes to the staged
registers alone never change a report.

The search of a bank starts only after the snapshot of its own close has
arrived. Snapshots are taken one at a time in close order, so a bank that
closes while the previous snapshot is pending waits for it. The request also
waits for as long as the ring domain is held in reset, and it is answered
after the ring reset ends with the reset values. A report of one estimate,
which closes 4 words after it starts, therefore waits in its bank, and the
fill goes on in the other bank until that one closes too.

4.3 Subband plan
----------------

``SUBBAND.size`` gives the subband size S = 2, 4, 8 or 16 estimates.
``SUBBAND.first`` gives the length F of subband 0 (1 to S; a value of 0 or
above S is taken as S). Subband 0 holds estimates 0 to F - 1, and subband j >= 1
holds estimates F + (j - 1) S to F + j S - 1, cut at N. The number of subbands
is 1 + ceil((N - F) / S) for N > F, else 1. A report that would need more than
19 subbands is truncated: only estimates in subbands 0 to 18 are searched, the
report's ``truncated`` bit is set, and ``STATUS1.truncated`` is incremented.

4.4 Search and sums
-------------------

For each searched estimate and each hypothesis h allowed by the report's mask
(bit h of ``MASK2:MASK1:MASK0``), the lane ``h mod LANES`` computes the mutual
information of each of its r layers (section 3). The accumulator keeps, for
the current subband, one sum per hypothesis:

.. code-block:: text

   SB[j][h] = usat_16( sum of MI over the estimates of subband j and the layers of h )
   WB[h]    = usat_32( sum over j of SB[j][h] )

Since every term is positive, the saturated result does not depend on the
order of additions. Sums of hypotheses that the mask does not allow are not
defined and are never read.

The hypotheses of an estimate are issued only once its covariance is
complete. The covariance unit forms the next estimate's covariance while the
lanes search the current one, and the sequencer loads its result into the
lanes' covariance register only when the unit reports it ready and every
hypothesis of the current estimate has been issued. Each lane copies the
covariance in the cycle after its issue, so the load never overtakes an
issue. With a sparse mask the scan over the 96 / ``LANES`` hypothesis slots
can end before the 67-cycle covariance latency, and the issue then waits.

A subband flush starts only when every lane result of the subband has been
added to its sum. The next subband is issued only after the flush has ended,
and with it the read-modify-write of SRAM 9, so one flush never overlaps
another. The first flush of a report also waits until the selector has read
the previous report from SRAMs 8 and 9.

4.5 Selection
-------------

After the last subband of a report, the selector works on the report's own
mask:

* If the mask allows no hypothesis, the report is flagged empty and every other
  field except ``carrier`` and ``subbands`` is 0. The truncated bit is 0 too,
  and ``STATUS1.truncated`` still counts the report. The selector then reads
  no sum from SRAM 8.
* The best hypothesis h* is the allowed h with the largest WB[h]; ties go to
  the lowest index. It gives rank, i1,1 and i1,3.
* For each subband j, i2 is taken from the allowed member of h*'s group with
  the largest SB[j][h]; ties go to the lowest i2. Fields of subbands at or
  above the report's subband count are 0.

4.6 Report format
-----------------

The 64-bit report is packed as in the following table.

============== ============ =================================================
Bits           Field        Content
============== ============ =================================================
``[1:0]``      rank         r - 1
``[4:2]``      i11          i1,1 of h*
``[5]``        i13          i1,3 of h* (0 for ranks 1, 3 and 4)
``[6]``        empty        the mask allowed no hypothesis
``[7]``        truncated    more than 19 subbands were needed
``[9:8]``      carrier      ``CONTROL.carrier`` of the report's snapshot
``[14:10]``    subbands     number of subbands searched, 1 to 19
``[25:15]``    capacity     usat_11(WB[h*] >> 7)
``[63:26]``    i2           2 bits per subband, subband j at ``[26 + 2j +: 2]``
============== ============ =================================================

5. Report chain
===============

The report link passes reports from ``rpt_in`` to ``rpt_out`` and inserts the
block's own reports. Both ports use valid/ready: a report moves on a rising
edge of ``clk_core`` where valid and ready are both high, and valid and data
hold until then. ``rpt_in_ready`` is a register output with no combinational
path from any input.

* Reports from the south leave in the order they arrived, and so do own
  reports. The choice is made at each load of ``rpt_out``: an own report
  goes unless a forwarded report waits in the link and the last report
  loaded was own, so the link alternates while both are waiting.
* With ``rpt_out_ready`` high and no own report waiting, a report accepted at
  ``rpt_in`` on edge k is valid on ``rpt_out`` after edge k + 2 at the latest,
  so a hop takes at most 3 cycles.
* The link holds at most three reports, the one on ``rpt_out`` included.
  Own reports enter it only at ``rpt_out``, so the other two places hold
  forwarded reports. ``rpt_in_ready`` is high while it holds fewer.
* The selector's own 2-entry queue holds finished reports. When it is full the
  next report waits in the selector, and the search behind it waits in turn.

6. Ring and registers
=====================

6.1 Ring frames
---------------

The ring carries register accesses through the four instances in the
``clk_ring`` domain. A frame is valid for one cycle. The following table gives
the frame format.

============ ========= ======================================================
Bits         Field     Content
============ ========= ======================================================
``[47:46]``  kind      0 write, 1 read request, 2 read response, 3 reserved
``[45:43]``  hop       instances still to pass
``[42:40]``  spare     forwarded unchanged, 0 in a response
``[39:32]``  address   register address
``[31:0]``   data      write data, or read data in a response
============ ========= ======================================================

The ring stop applies the hop rule to each frame:

* kind 0 or 1 with hop 0 is for this instance. A write is performed and the
  frame is not forwarded. A read is forwarded as a response (kind 2, hop 0,
  spare 0, the same address, the register's data).
* kind 0 or 1 with hop > 0 is forwarded with hop - 1.
* kind 2 and 3 are forwarded unchanged.

A frame sampled on ``ring_in`` at rising edge k of ``clk_ring`` is driven on
``ring_out`` from edge k + 2, and sampled by the next instance at edge k + 3.
A hop therefore takes 3 cycles. A write at hop 0 takes effect in the register
at edge k + 2. Frames sampled while the ring domain is in reset are lost, and
``ring_out_valid`` is low while the reset is in effect (section 7.3).

6.2 Register map
----------------

The configuration is held twice. Writes to ``SUBBAND``, ``NOISE``, ``MASK0``
to ``MASK2`` and ``CONTROL.carrier`` go to a staged set, which reads return. A
write of any data to ``COMMIT`` copies the whole staged set into the active set
in one ``clk_ring`` cycle. The snapshot copies only the active set, so a report
never holds part of a reconfiguration. ``CONTROL.enable`` is not staged and
acts at once. A ring reset sets both sets to the reset values.

The registers are listed in the following table. Unlisted addresses read as 0
and ignore writes. Read-only registers ignore writes, and the write-only
``COMMIT`` reads as 0.

======= =========== ==== ================================================== ============
Address Name        Type Fields                                             Reset
======= =========== ==== ================================================== ============
0x00    CONTROL     rw   [0] enable, [5:4] carrier                           0x00000001
0x01    SUBBAND     rw   [1:0] size (0: 2, 1: 4, 2: 8, 3: 16 estimates),     0x00000802
                         [12:8] first
0x02    NOISE       rw   [23:0] sigma^2                                      0x00001000
0x03    COMMIT      wo   any write copies the staged set to the active set   0x00000000
0x04    MASK0       rw   hypotheses 0 to 31                                  0xFFFFFFFF
0x05    MASK1       rw   hypotheses 32 to 63                                 0xFFFFFFFF
0x06    MASK2       rw   hypotheses 64 to 95                                 0xFFFFFFFF
0x08    STATUS      ro   [15:0] dropped (usat_16), [31:16] reports (mod      0x00000000
                         2^16)
0x09    STATUS1     ro   [15:0] truncated (usat_16)                          0x00000000
0x0F    ID          ro   0x504D0001                                          0x504D0001
======= =========== ==== ================================================== ============

Unused bits read as 0. ``STATUS.reports`` counts own reports that have left on
``rpt_out``. The status counters live in the core domain and are copied to the
register file by the status transfer (section 7.2), so a read shows values at
most 128 core cycles old. After a ring reset that holds from the first copy
after the release, and the registers read 0 until then. A core reset clears
the counters.

7. Clocks, resets and crossings
===============================

7.1 Clocks
----------

``clk_core`` clocks every unit except ``ring_stop``, ``register_file`` and the
ring side of the crossings, which run on ``clk_ring``. The two clocks are
asynchronous. Clock gates (``clock_gate``, an ICG cell) sit on each lane, the
covariance unit, each of the 96 running sums and the selector. The sequencer,
the flush engine and the other core units run on the ungated clock. In
``test_mode`` every gate is open.

Every gate's enable includes the core's domain reset, so reset opens every
gate and every gated flop is clocked while the reset is in effect. The gate
adds no cycle, because its latch passes an enable that rises after one edge
to the next edge. Gated flops are therefore reset at the same edge as the rest
of the domain.

7.2 Crossings
-------------

Configuration and status cross between the domains by four-phase request and
acknowledge handshakes, each signal through a two-flop ``synchronizer``.

* Snapshot (core requests, ring responds). The core raises its request only
  while its synchronized acknowledge is low. The ring side, on a synchronized
  request, copies the active configuration set into a held register and raises
  the acknowledge. The core copies the held register when it sees the
  acknowledge, then lowers the request; the ring side then lowers the
  acknowledge.
* Status (core requests, ring responds). The core holds its counters in a
  register, raises the request, and the ring side copies them into ``STATUS``
  and ``STATUS1`` and acknowledges. The core starts a new transfer whenever the
  previous one has ended. After its own reset the ring side acknowledges the
  first request without a copy, because its held counts may date from before
  or during that reset.
* ``CONTROL.enable`` reaches the core through a two-flop synchronizer. A word
  taken within 3 core cycles after the ``CONTROL`` write may see either value.

7.3 Resets
----------

``rst_core_n`` and ``rst_ring_n`` are sampled by a reset synchronizer in their
own domain, a chain of three plain flops without an asynchronous clear, so
assertion is synchronized as well as release. The second flop gives the early
reset and the third the domain reset. Every control flop of the domain has a
synchronous reset from the domain reset, except the two ready flops behind
``est_ready`` and ``rpt_in_ready``, which are cleared while the early or the
domain reset is asserted. Data registers that are always written before they
are read have no reset. A ready output therefore falls one edge before the
logic behind it is reset, and rises only after that logic has been released.
Both ready outputs are plain register outputs with no combinational path from
any input, so a reset of one instance never moves a ready inside the setup
window of its neighbour. In ``test_mode`` both outputs of the synchronizer
follow the reset input directly. Each reset clears only its own domain.

The timing is given in the following table in rising edges of the domain's
own clock, counted from the first edge after the reset input changes. A signal
that changes at edge n holds its new value from just after that edge. Every
count can be one higher when the input changes within the setup window of
the first flop. A simulation without timing has no setup window and gives
the counts of the table exactly.

=============================== ======================= ========================
Signal                          After the input falls   After the input rises
=============================== ======================= ========================
Early reset                     Asserted at edge 2      Released at edge 2
Domain reset                    Asserted at edge 3      Released at edge 3
``est_ready``, ``rpt_in_ready`` Low from edge 3         High from edge 4
Logic of the domain             Reset at edge 4         Runs from edge 4
``rpt_out_valid``               Low from edge 4         Low until a report is
                                                        sent
``ring_out_valid``              Low from edge 4         Low until a frame leaves
=============================== ======================= ========================

A word or report may still be taken up to edge 3 after the fall and is then
lost with the rest of the domain. Until the fourth edge the report link runs
on. Reports that reach ``rpt_out`` by the third edge may still leave at edges 1
to 4 where ``rpt_out_ready`` is high, and the rest are lost. A ring frame sampled at
edge 1 or earlier still leaves on ``ring_out``, and one sampled later is lost.
After the release, a word or report offered at once is taken at edge 5, and a
ring frame is executed if it is sampled at edge 4 or later. In time, the ready
outputs fall 2 to 3 cycles after the reset input falls and rise 3 to 4 cycles
after it rises, each one cycle later when the setup window is missed.

The following table gives what each reset does.

=============== ================================================================
Reset           Effect
=============== ================================================================
``rst_core_n``  Empties both banks, the lanes, the sums, the selector, the
                report queue and the report link. Reports that have not left
                on ``rpt_out`` by edge 4, forwarded or own, are lost. Clears
                the status counters. A snapshot or status transfer in progress is finished
                by the ring side alone.
``rst_ring_n``  Sets the staged and the active registers to their reset values
                and empties the ring stop. Frames are lost while it lasts. A
                pending snapshot request is answered after the reset with the
                reset values. ``STATUS`` and ``STATUS1`` read 0 until the first
                status transfer after the release that brings the core counts.
=============== ================================================================

Each reset must be held low for at least 3 cycles of its own clock, with that
clock running. Such a pulse is sampled low by at least two edges even when
both of its changes fall in a setup window, so the domain reset is asserted
for at least two edges. One edge is enough for every flop, the gated ones
included, because reset opens every clock gate and a gate passes its enable
to the next edge (section 7.1). The two-flop synchronizers have no reset and
settle within two edges of their own clock, which runs through the reset.

A core reset is a recovery action that also blocks the report chain for its
length. The normal way to switch a carrier off is ``CONTROL.enable``, which
keeps the report link and the ring stop forwarding.

8. Storage
==========

The ten SRAMs are ``fakeram_256x128`` macros behind the ``sram_256x128``
wrapper. Their use is given in the following table.

======== ====================================== ============ ==============
SRAM     Content                                Address      Words used
======== ====================================== ============ ==============
0 to 3   Bank 0, rows 0 to 3                    tone         137
4 to 7   Bank 1, rows 0 to 3                    tone         137
8        Subband sums, 8 x 16 bits a word       12 j + h/8   228
9        Wideband sums, 4 x 32 bits a word      h/4          24
======== ====================================== ============ ==============

Sum h of a word sits at bits ``[16 (h mod 8) +: 16]`` in SRAM 8 and
``[32 (h mod 4) +: 32]`` in SRAM 9. The macro's own simulation model ORs each
write into the old word, so the project simulates it with ``tb/fakeram_256x128.sv``,
which overwrites.

9. Performance
==============

A lane accepts one hypothesis every 4 cycles and retires one layer a cycle.
Hypothesis h always goes to lane h mod ``LANES``, so every running sum has one
writer. With all 96 hypotheses allowed an estimate takes 96 x 4 / ``LANES``
cycles, against the requirement of 512 / ``LANES``. At each subband end the
lanes drain and the flush takes 48 cycles, which write SRAM 8 and update
SRAM 9 in one pass. A report of 137 estimates therefore takes about 137 x 384 / ``LANES`` cycles plus 19 drains. The throughput goal
``report_interval_cycles * lanes`` is at most 137 x 512 = 70,144.

The datapath latencies are given in the following table. The covariance unit
forms the next estimate's covariance while the lanes search the current one,
so its latency adds to the search only once per report.

======================= ============= ==============================================
Unit                    Latency       Counted from
======================= ============= ==============================================
``hypothesis_lane``     40 cycles     issue to the layer 0 result (layer k at 40 + k)
``covariance_unit``     67 cycles     ``start`` to ``ready``
======================= ============= ==============================================

10. Floorplan and clocking
==========================

10.1 Outline
------------

The block is one flat macro, twice as tall as it is wide, so that four copies
stack in one column at the top level. Its area follows from a utilization of
53% on the final, routed design. The cell area grows from synthesis to the
routed design by the scan flops (11 to 13% on this kit), by placement and
timing repair (8 to 24%) and by the SRAM hold buffers (about 500 um2), which
together are taken as 30%. The ten SRAMs take 14,045 um2.

The block is estimated at 170,000 synthesized cells with one lane (run S15
gave 170,972), and the cell limit is twice that. The first estimate of
50,000 cells did not hold the lane of that RTL, whose minors and
determinant kept Q.30 precision in multipliers of up to 38 by 16 bits. One
lane is the least that meets the report interval of section 9. The present
lane, with the elimination of section 3.7, synthesizes to 147,033 cells
(run S19).

RTL freeze is set at the RTL that was synthesized as run S15 and routed as
run F4. The outline is derived in the following table from F4's routed cell
area, which holds the SRAMs, scan, the clock trees, hold and repair buffers and
taps. Every later RTL change must name the report, review case or failing test
that calls for it.

=================================== ================
Quantity                            Value
=================================== ================
Routed cell area with SRAMs, F4     39,088 um2
Core area at 53%                    73,751 um2
Core width, sqrt(area / 2)          192.03 um
Core width used (711 x 0.27 um)     191.97 um
Core height (1,422 rows)            383.94 um
Core area used                      73,705 um2
Die, with a 1.08 um margin          194.13 x 386.10 um
Die area                            74,954 um2
=================================== ================

The die is 1.989 times as tall as it is wide. The routed utilization must stay
within 2 points of 53%. Below that the outline is larger than the design
needs, and above it the design has outgrown its outline.

The first full pass (run F1) ran on a core of 204.12 x 408.24 um, derived
from the synthesized logic area of run S3 with 30% added for scan, repair and
hold buffers. F4 ran on the same core at 46.9% utilization.

The least width that holds five SRAMs and three channels of 23 um is 154 um,
so the SRAM bands do not set the width at this size, and the channels are
about 36 um wide.

10.2 Bands
----------

The core is divided into horizontal bands, listed from south to north in the
following table.

=================== ========= ===================================================
Band                Height    Content
=================== ========= ===================================================
South strip         15 um     report, ring and scan port registers
South SRAM band     84 um     SRAMs 0, 4, 1, 5 (rows 0 and 1) and SRAM 8
Middle band         about 210 estimate input registers, write pipeline,
                    um        covariance unit, lanes, accumulator, selector,
                              report link, ring stop, register file
North SRAM band     84 um     SRAMs 2, 6, 3, 7 (rows 2 and 3) and SRAM 9
North strip         15 um     report, ring and scan port registers
=================== ========= ===================================================

In each SRAM band the two SRAMs of one row (banks 0 and 1) face each other
across a channel, which holds the bank multiplexer, the read
registers and the hold buffers. The south band places the left SRAM MY and the
right one R0, and the north band is its mirror image (R180 and MX), so that
the ``clk``, ``ce_in``, ``we_in`` and ``addr_in`` pins of every SRAM lie within
6 um of the middle band. SRAMs 8 and 9 sit at the east end and face west into
their own channel. Cells keep 2 um from every SRAM, and the middle band's cell
density stays below 60%.

10.3 Pins
---------

The west pins lie inside the middle band with 2 um to spare, on M4 and M6
alternately, with the clocks, resets and test pins at mid-height beside the
top level's clock spine. The report chain, ring and scan pins sit on M5 in the
middle of the south and north edges. Each north output lies at the x offset of
the south input that it continues, so that stacked instances abut pin to pin.

10.4 Power and clock
--------------------

M1 and M2 carry the rails, M5 and M6 the straps and M7 the block's supply
pins. M8 and M9 are left to the top level. M5 straps cross each SRAM to reach
its M4 supply pins. Signals route on M1 to M7.

Both clocks enter at mid-height on the west edge, beside the top level's
clock spine. Insertion delay is at most 350 ps and skew at most 80 ps on each
clock at SS, TT and FF, counted at every register and SRAM clock pin.

Each tree is built by the flow rather than by the tree builder, in the levels
of the following table. A buffer beside the pin drives the top of the tree
through a repeater every 150 um, and from the top down the sinks are halved
across the longer side of their box, as an H-tree follows the outline. Every
clock pin is therefore the same number of cells from the port. Clock wires
are routed on M5 to M7 and estimated at the mean of those layers (14.6 ohm
and 0.165 fF per um), a third of the platform's clock estimate. The ten
SRAM clock pins take a buffer of their own on the nearest leaf's output, so
that they sit one cell below the leaf as their address and data registers do
behind their gates.

=================== ===================== ============================================
Level               Cell                  Loads
=================== ===================== ============================================
Root and repeaters  BUFx24 (SLVT)         next repeater or the top, every 150 um
Upper branches      BUFx24 (SLVT)         up to 4, within twice the span below
First branches      BUFx16f (SLVT)        up to 8 leaves within 100 um
Leaves              BUFx12f (SLVT)        up to 24 gates or registers within 60 um
Gates               ICGx5 (SLVT)          up to 32 registers within 40 um
=================== ===================== ============================================

The clock gates of the RTL are copied down to the leaves, one copy for every
group of at most 32 registers within 40 um, and each gate's enable and the
gates' shared test enable get a buffer tree that follows the copies. Ungated
registers on a leaf come one gate delay ahead of the gated ones and are
delayed to the median register by buffers on their leaf. The registers on
port paths are balanced to the mean arrival of all ``clk_core`` registers, to
which the port budgets of section 12 are referred.

11. Test modes and scan
=======================

In ``test_mode`` the reset synchronizers are bypassed and every clock gate is
open. Every flop except those of the two-flop and reset synchronizers is a
scan flop (SDFH, whose only output is QN, so each chain inverts at every
stage). The synchronizer flops sit in instances whose names end in ``_sync``,
by which the flow leaves them plain. The flow inserts 16 chains, stitched by location from south to north:
``scan_in[i]`` enters on the south edge and ``scan_out[i]`` leaves on the north
edge at the same offset. Chains 0 to 14 hold the ``clk_core`` flops in vertical
slices from west to east, and chain 15 holds the ``clk_ring`` flops. In the
``shift`` mode both clocks run at 10 ns with ``scan_enable`` and ``test_mode``
high.

12. Timing budgets
==================

The port budgets leave the following time inside the block at the SS corner,
counted from the mean clock arrival at the registers.

=============================== ========== ========================= =============================================
Path                            Outside    Inside, before OCV        Consequence
=============================== ========== ========================= =============================================
``est_*`` in and out            612 ps     941 - 612 - 28 = 301 ps   input flops within about 20 um of their pins
``rpt_*`` in and out            376 ps     941 - 376 - 28 = 537 ps   port flops in the south and north strips
``ring_*`` in and out           2.0 ns     5.0 - 2.0 - 0.028 = 2.97  3 ``clk_ring`` stages per hop
                                           ns
``scan_*`` in ``shift``         4.0 ns     6 ns                      the chain's share of the 10 ns shift cycle
SRAM read                       n/a        941 - 28 - 240 = 673 ps   read data registered in the channel
SRAM input hold                 n/a        55 + 8 ps plus the clock  hold buffers in the channels
                                           difference
=============================== ========== ========================= =============================================

The SRAM's clock-to-output is 218 ps in its typical view, taken as 240 ps
with the 10% derate that a typical-only view carries. Crossings and
asynchronous inputs are bounded at 941 ps. Every multiplier wider than 8 bits
spans two register stages.
