.. ============================================================================
.. design_review.rst      Plan review findings and their coverage
.. ============================================================================

==========================
Oldcastle-PMI Plan Review
==========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The following table gives each fault found,
its severity, the change made, and the test or run that covers it. Testbench
runs are named by their plusargs (``+test=NAME``), model checks by their
printed names. Items S1 to S5 come from a second pass over the plan.

===== ========================================== ======== ================================================ ==================================================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ==================================================
R1    Report N is packed with N+1's length,      high     A record (length, subband plan, mask, snapshot)  ``+test=config`` (seven back-to-back reports
      subband plan and mask; a tie on all-zero            travels with each report; ties go to the lowest  that change every setting, writes during fill
      MI reports a forbidden hypothesis 0                 allowed index; an empty mask gives an empty      and search); model checks "zero MI lowest
                                                          report                                           index" and "empty mask"
R2    Subbands ignore the resource block grid,   high     Sizes of 2, 4, 8, 16 estimates, a first-subband  ``+test=subbands`` (offsets 0, 6, 14 RB, sizes 2
      so every co-phasing field covers the                length register, at most 19 subbands             and 4 truncated at 19); model check "subband
      wrong estimates                                                                                      counts"
R3    Rank 3 carries 1/12, which no shift        high     Unit-magnitude precoding with r x 4 x sigma^2    ``+test=ranks`` (ranks 2 to 4 within 1 dB);
      gives; rounding moves the rank choice               loaded on the diagonal                           ``model/check_numerics.py`` rank-3 loading and
                                                                                                           Gram checks
R4    The kit's SRAM model ORs each write, so    high     The project's own overwrite model,               ``+test=workload`` (three reports of 137
      wideband sums and bank rows corrupt                 ``tb/fakeram_256x128.sv``, named as the macro    estimates with different channels)
                                                          model
R5    A reset instance blocks the chain and      high     The enable bit switches a carrier off while      ``+test=chain`` (enable cleared mid-traffic);
      loses reports from below                            the link and ring stop keep forwarding; the      ``+test=reset_core``; ``+test=resets`` (reset
                                                          loss of a reset is specified                     with a full link)
R6    One domain's reset clears the other's      high     Each reset clears only its own side of a         ``+test=resets`` (minimum-length resets swept
      half of the snapshot handshake, so the              four-phase handshake; the responder answers a    over the snapshot transfer at several clock
      search never starts                                 pending request after its reset                  offsets); ``+test=reset_ring``; the periphery
                                                                                                           unit bench (every handshake phase)
R7    A registered ready stays high one edge     medium   Readies are flops cleared by the second          ``+test=resets`` (reset at 0, 25, 50, 75% of a
      into reset                                          synchronizer stage, one edge before the rest of  cycle with ``est_valid`` and ``rpt_in_valid``
                                                          the domain is reset (see S1)                     held high)
R8    The buffer trusts the estimator's          high     The buffer frames reports itself and stops at    ``+test=framing`` (tone 200 on the last word,
      framing; tone 200 overruns the subband              19 subbands                                      missing ``est_last``, out-of-sequence words);
      SRAM                                                                                                 ``+test=reset_core`` (core reset at tone 60)
R9    Outline sized from synthesized area;       high     Outline set at RTL freeze from the first full    Utilization and middle-band density in
      utilization and middle-band density                 pass; middle band below 60%                      ``flow/check_floorplan.tcl``; the measured area
      overrun                                                                                              belongs to the first full pass and is not yet
                                                                                                           available
R10   North SRAMs face their clock pins away     high     North band mirrored (MX, R180); SRAM hold        Orientations and clock pins within 6 um of the
      from the logic                                      budgeted with the clock difference               middle band in ``flow/check_floorplan.tcl``;
                                                                                                           clock arrival, clock-pin slew and hold cells
                                                                                                           per SRAM input belong to the first full pass
R11   Storage sized for 96 hypotheses, not 128   medium   No change: the four-port codebook has exactly    ``model/check_numerics.py`` codebook enumeration;
                                                          96 precoders                                     model check "SRAM addresses"; RTL assertion on
                                                                                                           every SRAM address
R12   West pins beside the SRAM bands            low      West pins inside the middle band with 2 um to    ``flow/check_floorplan.tcl`` pin rules
                                                          spare
S1    A reset of one instance drops              high     Assertion synchronized by three plain flops. The ``+test=resets`` (core resets at many phases,
      ``est_ready`` or ``rpt_in_ready`` through           second stage clears the ready flops one edge     ready outputs timed against ``clk_core`` edges);
      the AND with the asynchronous reset,                before the third resets the domain, and the AND  ``+test=reset_core``; the periphery unit bench
      inside the setup window of its neighbour            gates are gone                                   (readies against the raw reset, also in test mode)
S2    A sparse mask ends the scan of an estimate medium   No change. The covariance loads only when ready  ``+test=short +more=sparse`` (one-hypothesis masks
      before its covariance is ready, or starts           and after the last issue, and a flush starts     on subbands of 2, reports back to back); RTL
      a flush while SRAM 9 is still updated               only after the previous one has ended            assertions on the covariance load and the flush
S3    A bank is searched before the snapshot of  high     No change. The search waits for the snapshot,    ``+test=ring +more=staging`` (a report through a
      its own close arrives, during a long ring           which a ring reset delays until its release and  ring reset of 1 us); ``+test=short +more=sparse``
      reset or for a report of one estimate               answers with the reset values                    (one-estimate reports back to back);
                                                                                                           ``+test=resets``
S4    A report takes part of a reconfiguration   high     Staged registers, made active together by a      ``+test=ring +more=staging``; the ``ring`` case
      written across its close                            write to the write-only ``COMMIT`` at 0x03       (``COMMIT`` read back, staged writes left out of
                                                                                                           the report); the periphery unit bench
S5    A synchronous reset misses the flops       medium   No change. Every gate enable includes the domain ``+test=resets`` (core resets during the search
      behind a closed clock gate                          reset, which lasts at least two edges, and the   and every flush of the ``flush`` case)
                                                          gates add no cycle
===== ========================================== ======== ================================================ ==================================================

2. Review of release 1.0
========================

Release 1.0 was reviewed against the specification's definition of
sign-off, one ``make signoff`` that builds the block from a clean checkout.
The following table gives each finding, its severity, the change made, and
the run that covers it. The release build of release 1.0.1, run K9, ran
``make gds`` from an empty folder, and run X26 ran ``make signoff`` on the
same folder with every content stamp equal (record K9).

===== ========================================== ======== ================================================ ==================================================
Item  Finding                                    Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ==================================================
H1    K5 was built partly by hand, from K2's     high     ``make signoff`` from an empty folder at the     Run X26: ``make signoff`` on K9's folder at commit
      routed database through stages run one by           release commit, in a fresh clone                 03731dd, after K9's ``make gds`` from an empty
      one, and no layout built from an empty                                                               folder at commit 77aa69c (4 h 38 min); SIGNOFF
      folder is signed off (K6 misses the clock                                                            PASS, every own check passes, no stage rebuilt
      limits at SS)
H2    The tree meets 350 ps and 80 ps only after high     The top of the tree drives each long wire from a Runs K8a and K8c on K6's placement (record K8);
      36 threshold swaps of the skew ECO (77.2            driver of its own, the level-2 inputs are        run X26's ``make check-clock-aim`` on release
      ps), and K6 misses both: its top-level              balanced, and clocks are routed on M6 and M7;    build K9: 318.2 ps and 38.9 ps at SS on the tree
      clock net, one buffer driving four wires            design aims of 330 ps and 70 ps, judged on the   stage's estimates, 315.2 ps and 43.8 ps routed
      of 68 to 163 um, took 63 to 102 ps routed           tree stage's estimates and on the routed         before the ECO, within the aims at SS, TT and FF;
      against 57 to 71 ps estimated                       extraction before the ECO                        no skew swap, 314.8 ps and 43.3 ps at SS in
                                                                                                           sign-off
H3    The tree stage leaves unsplit gates where  medium   The tree stage moves an unsplit gate more than   The tree stage's count of gates more than 10 um
      global placement put them, and only the             10 um from its registers' centre there, and      from their loads' centre (6 of 833 on K6's
      ECO moves them, at the cost of a full               logs the count of gates left over 10 um          placement, all by 10.2 to 12.6 um); on K9, 8 of
      reroute                                                                                              829, which the ECO moved (10.2 to 23.0 um), with
                                                                                                           a full reroute; open until the ECO routes the
                                                                                                           touched nets alone (K7)
H4    Hold is +3.8 ps on scan hops across        high     Chains restitched in the tree stage group by     Run X26's ``make check-timing`` (each mode and
      clock-gate groups, below the 5 ps that a            group (10,153 hops between clock nets before,    corner in a session of its own, on the final
      flat top needs; the ECO's sessions chose            1,885 after, on K6's placement); the ECO reads   extraction, aim 5 ps): hold at least +9.3 ps in
      the port reference register on unloaded             the extracted wires ahead of the constraints     func and +9.6 ps in shift at every corner;
      wires, and read the ports' hold at FF 22            and slows the first cell of every hold path      sign-off: +9.3 ps at FF
      ps better than a session of FF alone                under 8 ps, port buffers included
H5    Synthesis is not byte-repeatable: the same medium   ``flow/netlist_order.py`` orders the insbuf      Run S18: two syntheses from empty folders at
      netlist came out with its buffers under             buffers by their output nets                     commit 25b3b2e give netlists of one checksum
      other names                                                                                          (a8f34f72...)
===== ========================================== ======== ================================================ ==================================================

Release 1.0.1 was checked against the requirements and documents on legal
input, with the rank choice compared to floating point MMSE. The following
table gives each finding, its severity, the change made, and the test that
covers it. The tests of J1 to J4 fail on release 1.0.1. J5 is a fault of
J1's first fix, and its tests fail on the lane of commit 37b1924. J6 is a
fault of J1's second fix, and its tests fail on the lane of commit 603abde.
J6's fix replaces the rule of J1 and J5.

===== ========================================== ======== ================================================ ==================================================
Item  Finding                                    Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ==================================================
J1    Rank-one channels at high SNR choose rank  high     Where the estimate W of D's rounding error       Model checks "flat H = 16000 at 36 dB", "rank
      3 or 4: H = 16000 on every element with             exceeds D / 2, D is replaced by D less that      one at 39.3 dB", "no layer over 24 LSB above
      NOISE 64 gives rank 4 (h = 87), MI 255 on           estimate, and a D' of 0 or less, or a used       MMSE" and "no higher rank than the floating
      each layer, where MMSE gives 58 in all              minor of 0, gives MI 0 (Oldcastle-PMI            point best"; case ``high_snr`` after
                                                          Precoder Search Engine, section 3.8)             ``+test=short``; the datapath unit bench
J2    After a long ring reset ``STATUS`` shows   medium   The ring side acknowledges the first request     Periphery unit bench, status check after
      counts held from before it (5 where the             after its own reset without a copy               100-cycle ring resets at eight points of the
      core count is 25, 450 core cycles old)                                                               handshake (fails at five on release 1.0.1)
J3    ``sum_read_in_range`` fires on an empty    medium   SRAM 8 reads and member compares need a taken    Selector unit bench, ``best_index_q`` from 0, 95,
      mask where ``best_index_q`` powers up at            candidate (``best_valid_q``); no other register  96, 100 and 127 (fails at 96 and above on release
      96 or above                                         without reset reaches an address, enable or      1.0.1); a seed comparison of every bench run
                                                          compare before it is written
J4    The SDC derates the SRAM's delays only,    medium   ``set_timing_derate -cell_check`` 1.10 early     Layout K10's timing with the derate (record K10)
      so its setup and hold checks carry none             and late on ``fakeram_256x128`` in both modes
      of the 10% that its typical view needs
J5    The first fix of J1 (commit 37b1924)       high     The floor and the D-under-64 rule are removed;   Model checks "one strong beam at 18.5 dB",
      floored the normalized loading at 2 LSB             the rule of J1 acts only where the estimate of   "correlated at 28.3 dB", "correlated at 40.1 dB"
      and gave MI 0 for D under 64, which drop            D's error exceeds D / 2 (section 3.8)            and the draws of six channel classes at 10 to 40
      determined layers of ill-conditioned                                                                 dB; case ``high_snr``; the datapath unit bench's
      channels (h = 83 at 18.5 dB, D = 26,                                                                 kept, replaced and voided vectors
      lost 0.48 bit), and rank-one channels at
      35 to 40 dB still chose rank 2 (0.92 bit)
J6    The second fix of J1 (commit 603abde)      high     The minors and determinant of 16-bit entries     Model checks "Rician K = 20 dB at 30 dB",
      still decides rank and beam on a D of 1             are replaced by division-free elimination,       "correlated (rho 0.9) at 40 dB" (each also
      or 2 LSB: a Rician (K = 20 dB) channel at           rounded once a pivot step to 20 bits at the      seen to fail on the lane of 603abde) and the
      30 dB chooses rank 4 (h 82) where rank 2            scale of the Schur complement it leaves, and     draws of six channel classes; case ``high_snr``;
      (h 43) is 1.23 bits better, and a                   each layer's SINR is its Schur complement over   the datapath unit bench's void, det and scaling
      correlated (rho 0.9) channel at 40 dB               L (sections 3.6 to 3.8). The rounding estimate   vectors
      drops h 89 (2.69 bits); on the class                W and its rules are removed
      draws 59 choices lose more than release
      1.0.1 and 37 take a higher rank
===== ========================================== ======== ================================================ ==================================================
