.. ============================================================================
.. interface.rst          Port and register interface of pmi
.. ============================================================================

=========================================
Oldcastle-PMI Port and Register Interface
=========================================

1. Design
=========

The ``pmi`` block has three interfaces. Estimate words arrive on ``est_*`` and
reports travel on the report chain (``rpt_in_*`` from the instance below,
``rpt_out_*`` to the instance above), both timed by ``clk_core``. Register
accesses travel on the ring (``ring_in_*`` and ``ring_out_*``), timed by
``clk_ring``. The two clocks are asynchronous, and each domain has its own
reset.

The word, report and frame formats, the search and the number formats are
defined in Oldcastle-PMI Precoder Search Engine, sections 3, 4 and 6.1. The
contents of a report depend only on its estimate words and its configuration
snapshot, never on ``LANES`` or on timing. Where this document leaves a choice
between two outcomes, a testbench must accept both.

The SRAMs must be simulated with the project model of ``fakeram_256x128``,
which overwrites on a write (Oldcastle-PMI Precoder Search Engine, section 8).

2. Ports
========

Every port is listed in the following table. Ports on ``clk_core`` follow
``rst_core_n`` and ports on ``clk_ring`` follow ``rst_ring_n``. Neither reset
changes a port of the other domain. The timing of the changes at reset is
given in section 9.

=================== === ===== ========== ===================== =========================
Port                Dir Width Clock      During reset          After release
=================== === ===== ========== ===================== =========================
``clk_core``        in  1                941 ps, running       941 ps
``clk_ring``        in  1                5.0 ns, running       5.0 ns
``rst_core_n``      in  1     async      0                     1
``rst_ring_n``      in  1     async      0                     1
``est_valid``       in  1     clk_core   ignored               taken with ``est_ready``
``est_ready``       out 1     clk_core   0                     1
``est_data``        in  128   clk_core   ignored               sampled with a transfer
``est_tone``        in  8     clk_core   ignored               sampled with a transfer
``est_row``         in  2     clk_core   ignored               sampled with a transfer
``est_last``        in  1     clk_core   ignored               sampled with a transfer
``rpt_in_valid``    in  1     clk_core   ignored               taken with ``rpt_in_ready``
``rpt_in_data``     in  64    clk_core   ignored               sampled with a transfer
``rpt_in_ready``    out 1     clk_core   0                     1
``rpt_out_valid``   out 1     clk_core   0                     0 until a report is sent
``rpt_out_data``    out 64    clk_core   undefined             valid with ``rpt_out_valid``
``rpt_out_ready``   in  1     clk_core   ignored               sampled with ``rpt_out_valid``
``ring_in_valid``   in  1     clk_ring   ignored, frame lost   one cycle a frame
``ring_in_data``    in  48    clk_ring   ignored               sampled with the frame
``ring_out_valid``  out 1     clk_ring   0                     one cycle a frame
``ring_out_data``   out 48    clk_ring   undefined             valid with ``ring_out_valid``
``scan_enable``     in  1     static     0                     0
``test_mode``       in  1     static     0                     0
``scan_in``         in  16    none       not read              not read
``scan_out``        out 16    none       0                     0
=================== === ===== ========== ===================== =========================

A data output is undefined while its valid is 0 and must not be compared.
``scan_out`` is tied low in the RTL only. After scan insertion it carries the
last flop of each chain and is not checked in functional simulation.

3. Clocks and resets
====================

``clk_core`` has a period of 941 ps and ``clk_ring`` of 5.0 ns. They are
asynchronous, so a testbench should let their relative phase drift. The core
cycle counts in section 9 hold for these periods. ``clk_ring`` may be slower,
down to 100 MHz (10 ns), and the snapshot window and the status figures of
section 9 then grow with its period. A slower ``clk_ring`` is not supported.

``rst_core_n`` and ``rst_ring_n`` may be asserted and released at any time,
asynchronously to both clocks, and in either order. Both the assertion and
the release are synchronized inside the block, so every output of a domain
changes only at a rising edge of its own clock. Each reset must be held low
for at least 3 cycles of its own clock with that clock running. A shorter
pulse is not supported. Each reset clears only its own domain (section 11).

``scan_enable`` and ``test_mode`` must be held at 0 for every behaviour in this
document. With ``test_mode`` at 1 the reset synchronizers are bypassed and the
clock gates are open, so the reset timing of section 9 does not apply.

4. Estimate input
=================

4.1 Handshake
-------------

A word moves on a rising edge of ``clk_core`` where ``est_valid`` and
``est_ready`` are both high. ``est_ready`` is a register output and depends on
no input within the cycle.
The block places no rule on ``est_valid`` between transfers. A word offered and
withdrawn before it is taken has no effect, and any number of idle cycles may
separate two words.

``est_ready`` is high whenever the core is out of reset and the fill bank is
free or filling. It falls when a bank closes while the other bank still holds
a report whose search has not released it. At most one word is taken after
the closing word before ``est_ready`` falls. That word is held in the input
register, is not dropped, and is framed when ``est_ready`` rises again
(section 4.3).
``est_ready`` rises again when the bank under search is released, at the latest
when its search ends. ``CONTROL.enable`` has no effect on ``est_ready``.

4.2 Framing
-----------

Each word taken is handled in the order of the following table, with
``CONTROL.enable`` at 1. A dropped word increments ``STATUS.dropped`` and
leaves the partial fill as it was, so the fill goes on with the word it
expected. No fill is active after a close, after a core reset and after
``CONTROL.enable`` has been 0.

=============================================== ===============================================
Word                                            Outcome
=============================================== ===============================================
``est_last`` set and row not 3                  Dropped and counted, also at tone 0 row 0
Tone 0, row 0                                   Starts a report in the fill bank. A partial
                                                fill is discarded and not counted
Next in sequence, tone at most 136              Stored
Row 3 of tone t, with ``est_last`` or t = 136   Stored, closes the bank with N = t + 1
Any other word                                  Dropped and counted
=============================================== ===============================================

"Next in sequence" means the same tone and the next row, or the next tone and
row 0, after the last word stored. A word for a tone above 136 and every word
while no fill is active, except tone 0 row 0, fall under "any other word".
Every closed bank gives one own report, in the order of the closes,
including a report whose mask allows no hypothesis.

4.3 Enable
----------

While ``CONTROL.enable`` is 0, every word taken is discarded and not counted,
and a partial fill is discarded. ``est_ready`` keeps its normal behaviour.
Reports whose bank has already closed are still searched and sent, the report
chain and the ring keep forwarding, and the status transfer goes on. After
``CONTROL.enable`` returns to 1, the next report must begin at tone 0 row 0.

The bit reaches the core through a two-flop synchronizer. Words taken in the
enable window of section 9 may be handled with either value. A held word is
framed in the first cycle in which ``est_ready`` is high again, and is handled
with the value the core sees in that cycle. If the core sees the bit at 0
while the word is held, the word is discarded at once.

5. Report chain
===============

5.1 Handshake
-------------

A report moves on ``rpt_in`` or ``rpt_out`` on a rising edge of ``clk_core``
where valid and ready are both high. Valid and data are held until then,
which the block guarantees on ``rpt_out`` and requires on ``rpt_in``.
``rpt_out_valid`` and ``rpt_in_ready`` are register outputs and depend on no
input within the cycle. The only exception to the hold rule is a
core reset, which can end ``rpt_out_valid`` without a transfer (section 11).

Forwarded reports pass unchanged. Own reports are packed as in Oldcastle-PMI
Precoder Search Engine, section 4.6.

5.2 Order
---------

Forwarded reports leave in the order they were taken at ``rpt_in``, and own
reports in the order their banks closed. The choice between the two is made
at each load of ``rpt_out``. An own report goes unless a forwarded report
waits in the link and the last report loaded was own, so the link alternates
while both are waiting. No report is lost or duplicated by back-pressure.

5.3 Back-pressure
-----------------

The link holds at most three reports, the one on ``rpt_out`` included. Own
reports enter the link only at ``rpt_out``, so the other two places hold
forwarded reports. ``rpt_in_ready`` is high when the link holds fewer than
three, so with ``rpt_out_ready`` low it takes reports until it holds three and
then stays low until ``rpt_out`` moves one.

Own reports wait in a queue of two entries ahead of the link. When the queue
is full, the next finished report waits in the selector, and the search
behind it stops at its first subband and keeps its bank. The other bank then
fills, and ``est_ready`` falls as in section 4.1. With ``rpt_out_ready`` low
and an own report on ``rpt_out``, two more own reports wait in the queue, one
in the selector and one in the stopped search, so ``est_ready`` falls after
the sixth close at the latest and rises again only after ``rpt_out`` has
moved.

6. Register ring
================

6.1 Frames
----------

A frame is valid on ``ring_in`` for one ``clk_ring`` cycle. There is
no back-pressure, and frames may arrive in consecutive cycles. Each frame is
handled as in the following table.

============ ======= =================================== =========================================
Kind         Hop     Action                              On ``ring_out``
============ ======= =================================== =========================================
0 (write)    0       Write to an rw register, or commit  Nothing
                     at ``COMMIT``
1 (read)     0       Register read                       Response of kind 2, hop 0, spare 0, with
                                                         the same address and register data
0 or 1       1 to 7  None                                Same frame with hop - 1
2 or 3       any     None                                Same frame, unchanged
============ ======= =================================== =========================================

A write at hop 0 to a read-only or unlisted address is consumed and ignored.
A read of an unlisted address returns 0.

6.2 Order
---------

Frames are executed in arrival order, one per cycle. A read returns the
register value after every earlier frame of the stream, including a write in
the cycle before. Every frame that leaves on ``ring_out`` does so after the
same fixed latency, so the output keeps the input order and a write at hop 0
leaves an empty cycle in its place.

7. Registers
============

7.1 Register map
----------------

Writes to ``SUBBAND``, ``NOISE``, ``MASK0`` to ``MASK2`` and
``CONTROL.carrier`` are staged. A read returns the staged value, and a write
of any data to ``COMMIT`` copies every staged value into the active set in one
``clk_ring`` cycle. Only the active set is taken into a report.
``CONTROL.enable`` is not staged and acts at once. Both sets start from the
reset values.

The registers are listed in the following table. Bits not named in section 7.2
read as 0 and ignore writes. Unlisted addresses read as 0.

======= =========== ====== ============ ==========================================
Address Name        Access Reset        Active value taken into the snapshot
======= =========== ====== ============ ==========================================
0x00    CONTROL     rw     0x00000001   ``carrier`` only
0x01    SUBBAND     rw     0x00000802   yes
0x02    NOISE       rw     0x00001000   yes
0x03    COMMIT      wo     0x00000000   no
0x04    MASK0       rw     0xFFFFFFFF   yes
0x05    MASK1       rw     0xFFFFFFFF   yes
0x06    MASK2       rw     0xFFFFFFFF   yes
0x08    STATUS      ro     0x00000000   no
0x09    STATUS1     ro     0x00000000   no
0x0F    ID          ro     0x504D0001   no
======= =========== ====== ============ ==========================================

7.2 Fields
----------

The fields are given in the following table.

=========== ======== ========= ====== ========== ===========================================
Register    Bits     Field     Access Reset      Description
=========== ======== ========= ====== ========== ===========================================
CONTROL     [0]      enable    rw     1          Framing of estimate words (section 4.3)
CONTROL     [5:4]    carrier   rw     0          Copied to report bits [9:8]
SUBBAND     [1:0]    size      rw     2          Codes 0 to 3 give S = 2, 4, 8 and 16
                                                 estimates
SUBBAND     [12:8]   first     rw     8          Length of subband 0. A value of 0 or
                                                 above S is taken as S
NOISE       [23:0]   sigma2    rw     0x001000   Noise power in covariance LSBs
COMMIT      [31:0]   commit    wo     0          A write of any data makes the staged
                                                 values active. Reads as 0
MASK0       [31:0]   mask      rw     all ones   Bit b allows hypothesis b
MASK1       [31:0]   mask      rw     all ones   Bit b allows hypothesis 32 + b
MASK2       [31:0]   mask      rw     all ones   Bit b allows hypothesis 64 + b
STATUS      [15:0]   dropped   ro     0          Dropped words, saturating at 0xFFFF
STATUS      [31:16]  reports   ro     0          Own reports taken on ``rpt_out``,
                                                 modulo 2^16
STATUS1     [15:0]   truncated ro     0          Reports needing more than 19 subbands,
                                                 saturating at 0xFFFF
ID          [31:0]   id        ro     0x504D0001 Block identifier
=========== ======== ========= ====== ========== ===========================================

8. Configuration snapshot and status
====================================

8.1 Snapshot
------------

When a bank closes, the core copies the active values of the snapshot
registers of section 7.1 into the report record. The copy is made at one
``clk_ring`` edge inside the snapshot window of section 9. The active set
changes only at a ``COMMIT``, all at once, so a report holds either every
value of a ``COMMIT`` or none of them. Staged writes reach a report only
through a later ``COMMIT``. Snapshots are taken in the order of the closes.

The search of a report starts only after its snapshot has arrived. While the
ring domain is in reset the request waits, however long the reset lasts, and
it is answered after the release with the reset values.

8.2 Status
----------

The counters ``dropped``, ``reports`` and ``truncated`` live in the core and
are copied into ``STATUS`` and ``STATUS1`` by a repeating transfer. Both fields
of ``STATUS`` come from the same transfer. ``STATUS`` and ``STATUS1`` are read
by separate frames and can come from different transfers.

``STATUS.dropped`` counts a word at the edge after the one that takes it,
and a held word at the edge after ``est_ready`` rises again.
``STATUS.reports`` counts an own report at the edge after it moves on
``rpt_out``. ``STATUS1.truncated`` counts a report when its search starts,
before the report leaves on ``rpt_out``.

A read returns the exact counts when every own report has been taken on
``rpt_out`` and no word has been taken on ``est_*`` during the status lag of
section 9 before the read reaches the ring stop.

9. Timing
=========

The timing relations that a testbench can rely on are given in the following
table. Edge k is the edge on which the event named in the first column is
sampled. Edges after a reset input changes are counted from the first edge
after the change, and each count can be one higher when the change falls in
the setup window of the reset synchronizer. A simulation without timing has no
setup window and gives the counts exactly.

+------------------------------------+----------------------------------------------------+
| Relation                           | Value                                              |
+====================================+====================================================+
| Ring hop, frame sampled on         | Driven on ``ring_out`` for one cycle from edge     |
| ``ring_in`` at ``clk_ring`` edge k | k + 2 and sampled by the next instance at k + 3,   |
|                                    | exactly 3 ``clk_ring`` cycles                      |
+------------------------------------+----------------------------------------------------+
| Write at hop 0 sampled at edge k   | Register updated at ``clk_ring`` edge k + 2        |
+------------------------------------+----------------------------------------------------+
| Chain hop, report taken on         | Valid on ``rpt_out`` after edge k + 2 at the       |
| ``rpt_in`` at ``clk_core`` edge k  | latest, so at most 3 ``clk_core`` cycles, with     |
|                                    | ``rpt_out_ready`` high and no own report waiting   |
+------------------------------------+----------------------------------------------------+
| ``est_ready`` and ``rpt_in_ready`` | Low from the third ``clk_core`` edge. A word or    |
| after ``rst_core_n`` falls         | report can still be taken at the first three edges |
+------------------------------------+----------------------------------------------------+
| ``rpt_out_valid`` after            | Low from the fourth ``clk_core`` edge. Reports on  |
| ``rst_core_n`` falls               | ``rpt_out`` still leave at edges 1 to 4 as given   |
|                                    | in section 11.1                                    |
+------------------------------------+----------------------------------------------------+
| ``ring_out_valid`` after           | Low from the fourth ``clk_ring`` edge. A frame     |
| ``rst_ring_n`` falls               | sampled on the first edge or earlier still leaves  |
+------------------------------------+----------------------------------------------------+
| ``est_ready`` and ``rpt_in_ready`` | High from the fourth ``clk_core`` edge after the   |
| after ``rst_core_n`` rises         | release, so a word or report offered at the        |
|                                    | release is taken at the fifth                      |
+------------------------------------+----------------------------------------------------+
| First ring frame after             | Executed if sampled on the fourth ``clk_ring``     |
| ``rst_ring_n`` rises               | edge after the release or later. Frames sampled on |
|                                    | the first three edges are lost                     |
+------------------------------------+----------------------------------------------------+
| Snapshot window, from the          | A ``COMMIT`` executed before that edge applies to  |
| ``clk_core`` edge that takes the   | the report. One within 200 ``clk_core`` cycles     |
| closing word                       | after it may or may not apply. One executed later  |
|                                    | never applies                                      |
+------------------------------------+----------------------------------------------------+
| First status copy after            | Within 160 ``clk_core`` cycles of the release, or  |
| ``rst_ring_n`` rises               | of the release of ``rst_core_n`` if that comes     |
|                                    | later                                              |
+------------------------------------+----------------------------------------------------+
| Status lag                         | Once the first copy after a ring reset has landed, |
|                                    | a read shows counts at most 128 ``clk_core``       |
|                                    | cycles old                                         |
+------------------------------------+----------------------------------------------------+
| Enable window, from the update of  | A word taken within 3 ``clk_core`` cycles after    |
| ``CONTROL``                        | the update may see either value. Earlier words see |
|                                    | the old value and later words the new one          |
+------------------------------------+----------------------------------------------------+

10. Concurrent requests
=======================

The outcome wherever two requests meet on one resource is given in the
following table.

+------------------------------------+----------------------------------------------------+
| Meeting                            | Outcome                                            |
+====================================+====================================================+
| Word for the fill bank while the   | Fill and search run together and the word is       |
| other bank is searched             | framed as usual. Both banks are busy only when the |
|                                    | fill bank closes before that search releases its   |
|                                    | bank, and ``est_ready`` is then low                |
+------------------------------------+----------------------------------------------------+
| New report start (tone 0 row 0)    | The partial fill is discarded without a count and  |
| during a partial fill              | the new report starts in the same bank. No report  |
|                                    | is sent for the discarded fill                     |
+------------------------------------+----------------------------------------------------+
| Bank close while the snapshot of   | The second snapshot starts when the first has      |
| the other bank is pending          | ended. Both are taken within their own snapshot    |
|                                    | window, in close order                             |
+------------------------------------+----------------------------------------------------+
| ``COMMIT`` near the snapshot of a  | Applies if executed before the close, may or may   |
| closing bank                       | not apply within the snapshot window, and never    |
|                                    | applies later (section 8.1). Staged writes alone   |
|                                    | never apply                                        |
+------------------------------------+----------------------------------------------------+
| Bank close while the ring domain   | The snapshot request waits for the end of the ring |
| is in reset                        | reset and is answered with the reset values. The   |
|                                    | search of that report waits for it                 |
+------------------------------------+----------------------------------------------------+
| Flush of the first subband of the  | The flush waits until the selector has read the    |
| next report while the selector     | previous report. The search stalls meanwhile, and  |
| still reads the previous report    | both reports are unchanged and leave in order      |
+------------------------------------+----------------------------------------------------+
| Own and forwarded report waiting   | Loaded on ``rpt_out`` by the rule of section 5.2,  |
| at the link                        | so they alternate while both wait. The order       |
|                                    | within each source is kept                         |
+------------------------------------+----------------------------------------------------+
| Back-pressure on ``rpt_out``       | Forwarded reports are held as in section 5.3, then |
|                                    | ``rpt_in_ready`` is low. Own reports fill the      |
|                                    | queue of two, then the search waits. Nothing is    |
|                                    | lost                                               |
+------------------------------------+----------------------------------------------------+
| Ring write and read of one         | Executed in order, one frame a cycle. A read after |
| register in one frame stream       | the write returns the new value and a read before  |
|                                    | it the old value                                   |
+------------------------------------+----------------------------------------------------+
| Ring read of ``STATUS`` while a    | Returns the older or the newer copy, each          |
| status transfer is in flight       | consistent in itself                               |
+------------------------------------+----------------------------------------------------+
| ``CONTROL.enable`` write while     | Words taken in the enable window may be handled    |
| words arrive                       | with either value                                  |
+------------------------------------+----------------------------------------------------+

11. Resets and transfers in flight
==================================

11.1 Effect of each reset
-------------------------

The effect of each reset on a transfer or state at the moment it is asserted
is given in the following table. A word or report taken up to the third
``clk_core`` edge after ``rst_core_n`` falls counts as taken (section 9).

+--------------------------+--------------------------------+--------------------------------+
| In flight                | ``rst_core_n``                 | ``rst_ring_n``                 |
+==========================+================================+================================+
| Word offered on          | Taken up to the third edge,    | No effect                      |
| ``est_*``                | then not until the release.    |                                |
|                          | Taken after the release if     |                                |
|                          | still offered, and framed as a |                                |
|                          | new word                       |                                |
+--------------------------+--------------------------------+--------------------------------+
| Words taken, partial     | Lost. No report is sent for    | No effect                      |
| fill, closed banks       | them                           |                                |
+--------------------------+--------------------------------+--------------------------------+
| Report offered on        | Taken up to the third edge,    | No effect                      |
| ``rpt_in``               | then not until the release.    |                                |
|                          | Taken after the release        |                                |
+--------------------------+--------------------------------+--------------------------------+
| Reports in the search,   | Until the fourth edge the link | No effect                      |
| the selector, the own    | runs on. Reports that reach    |                                |
| queue and the link, and  | ``rpt_out`` by the third edge  |                                |
| on ``rpt_out``           | may still leave at edges 1 to  |                                |
|                          | 4 where ``rpt_out_ready`` is   |                                |
|                          | high, and the rest are lost.   |                                |
|                          | ``rpt_out_valid`` is low from  |                                |
|                          | the fourth edge                |                                |
+--------------------------+--------------------------------+--------------------------------+
| Frame held in the ring   | No effect. The ring keeps      | A frame held at the fall or    |
| stop or arriving on      | forwarding and executing       | sampled on the first edge      |
| ``ring_in``              |                                | after it still leaves. Later   |
|                          |                                | frames are lost, with no       |
|                          |                                | response                       |
+--------------------------+--------------------------------+--------------------------------+
| rw registers             | Kept                           | Staged and active values take  |
|                          |                                | the reset values.              |
|                          |                                | ``CONTROL.enable`` becomes 1   |
+--------------------------+--------------------------------+--------------------------------+
| ``STATUS`` and           | Keep the last copy, or a newer | 0 until the first status       |
| ``STATUS1``              | copy from a transfer in        | transfer after the release     |
|                          | flight, until the first        | that brings the core counts    |
|                          | transfer after the release     | (section 9)                    |
|                          | brings the cleared counts      |                                |
+--------------------------+--------------------------------+--------------------------------+
| Core counters            | Cleared                        | Kept                           |
+--------------------------+--------------------------------+--------------------------------+
| Snapshot handshake, any  | Finished by the ring side      | A request not yet answered is  |
| phase                    | alone. Its report is lost      | answered after the release     |
|                          |                                | with the reset values. One     |
|                          |                                | answered during the reset      |
|                          |                                | gives either the values before |
|                          |                                | the reset or the reset values, |
|                          |                                | never a mix                    |
+--------------------------+--------------------------------+--------------------------------+
| Status handshake, any    | Finished by the ring side      | Restarted after the release.   |
| phase                    | alone                          | The first request after the    |
|                          |                                | release is acknowledged        |
|                          |                                | without a copy                 |
+--------------------------+--------------------------------+--------------------------------+

A core reset is a recovery action and blocks the report chain for its length.
``CONTROL.enable`` is the normal way to switch a carrier off, because it keeps
the chain and the ring forwarding.

11.2 Both resets together
-------------------------

When both resets overlap, each domain is cleared as in section 11.1, and the
releases may come in either order. If the core is released first and a bank
closes while the ring domain is still in reset, the snapshot request waits and
is answered after the ring release with the reset values. The search of that
report waits for the snapshot. ``STATUS`` and ``STATUS1`` read 0 until the
first status transfer after both releases that brings the core counts
(section 9). Those counts are 0 unless words were dropped or reports were
truncated or sent in between.

11.3 First access after a reset
-------------------------------

A word or a report may be offered in the first cycle after ``rst_core_n``
rises. It is taken once ``est_ready`` or ``rpt_in_ready`` rises (section 9).
The core already sees the current ``CONTROL.enable`` at the release, because
the enable synchronizer runs during the reset. No fill is active, so the first
word stored must be tone 0 row 0, and any other word is dropped and counted
from zero.

A frame sampled on the first, second or third ``clk_ring`` edge after
``rst_ring_n`` rises is lost, with no response. From the fourth edge on, frames
are executed normally. A read then returns the reset values, and ``STATUS`` and
``STATUS1`` return 0 until the first status transfer after the release that
brings the core counts (section 11.1).
