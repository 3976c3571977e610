.. ============================================================================
.. runs.rst               Table of flow runs
.. ============================================================================

=========
Run Table
=========

Every run of the flow is listed in the following table, with the figures that
its reports gave. Rows N1 to N3a are runs of the model checks. Timing is at the SS corner in the ``func`` mode. A figure
that the run's last stage does not produce, or that was not measured, reads
n/a.

====== ========== ============ ========== =============== ============ ========= ======= ================= =======================================
Run    Commit     Stage        WNS (ps)   TNS (ps)        Hold (ps)    Overflow  DRC     Area (um2)        Note
====== ========== ============ ========== =============== ============ ========= ======= ================= =======================================
S1     4bb636d    synthesis    n/a        n/a             n/a          n/a       n/a     60,432            LANES=2, 396,590 cells
S2     130fde8    synthesis    -489       -675,234        n/a          n/a       n/a     38,228            LANES=1, 206,735 cells, ideal clocks
S3     130fde8    synthesis    n/a        n/a             n/a          n/a       n/a     36,298            LANES=1, 188,811 cells
P1     130fde8    placement    -1,205     -2,817,489      -6.5         n/a       n/a     38,621            S3 placed, no setup repair
S4     63faf7c    synthesis    n/a        n/a             n/a          n/a       n/a     38,323            LANES=1, 202,818 cells
P2     63faf7c    placement    -1,151     -2,371,610      -7.4         n/a       n/a     40,935            S4 placed, chains fixed
P3     34b74db    placement    n/a        n/a             n/a          n/a       n/a     n/a               synthesis buffers removed; stopped in repair
C1     061e789    clock tree   -1,202     -2,577,335      -138.9       n/a       n/a     41,327            P2 netlist; draft of 9831538 stages
G1     061e789    global route -1,259     -2,797,234      -154.6       0         n/a     41,327            C1 routed globally
R1     061e789    detail route n/a        n/a             n/a          0         0       n/a               filler stopped (DPL-0050), no database
S5     84cc827    synthesis    n/a        n/a             n/a          n/a       n/a     38,491            202,297 cells; review fixes, lane copies
P4     84cc827    placement    -1,057     -1,389,647      10.9         n/a       n/a     41,164            S5 placed; port buffers
C2     84cc827    clock tree   -1,105     -1,579,958      13.8         n/a       n/a     42,795            10,095 hold buffers
G2     84cc827    global route -1,154     -1,749,918      -0.6         0         n/a     42,795            C2 routed globally
R2     84cc827    detail route n/a        n/a             n/a          0         0       42,795            7 passes, 59 min; stream written
X1     84cc827    sign-off     -1,077     n/a             -32.8        n/a       pass    42,795            stopped before routing, power, LVS ended
X2     64537de    sign-off     -1,077     n/a             -32.8        n/a       pass    42,795            F1 layout, whole run; record X2
X3     a5f34c8    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               crossings only, pass
S6     a59691a    synthesis    -655       n/a             n/a          n/a       n/a     38,008            191,928 cells; carry-save sums, ideal clocks
S7     a59691a    synthesis    -563       n/a             n/a          n/a       n/a     n/a               218,852 cells; slice products kept
S8     48373ac    synthesis    -694       -225,787        n/a          n/a       n/a     36,430            184,034 cells; own script, helpers kept
S9     48373ac    synthesis    -428       -180,402        n/a          n/a       n/a     35,704            179,035 cells; own script
P5     48373ac    placement    -879       -738,521        12.5         n/a       n/a     39,098            S8 placed
P6     48373ac    placement    -620       -631,583        13.6         n/a       n/a     38,342            S9 placed
S10    6a5c945    synthesis    -265       -102,591        n/a          n/a       n/a     35,658            178,126 cells; gram sums, normalizer tree
P7     6a5c945    placement    -494       -519,275        14.0         n/a       n/a     38,297            S10 placed
S11    6a5c945    synthesis    0          0               n/a          n/a       n/a     40,802            238,211 cells; ABC area script
P8     6a5c945    placement    -512       -225,269        n/a          n/a       n/a     n/a               S11 placed; setup repair stopped
X4     6a5c945    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               lock, design, bench, mutants, coverage: pass
E1     f24129e    ECO          -1,077     -1,476,817      10.1         n/a       0       42,795            F1 routed: 12 hold buffers, rerouted; record E1
P9     6a5c945    placement    -299       -227,631        13.2         n/a       n/a     39,838            S10 placed, timing-driven
X5     f24129e    sign-off     see E1     n/a             n/a          n/a       n/a     n/a               E1 layout; no result, repeated as X7
X6     8b8171a    early        n/a        n/a             n/a          n/a       n/a     n/a               S10 placed: sdc fails the 6 ns shift reset bound
X7     760beda    sign-off     -1,077     n/a             +0.3         n/a       n/a     n/a               E1 layout: routing pass; record X7
R1     6a5c945    placement    -168       -118,617        n/a          n/a       n/a     39,924            P9 with setup repair, 1 h
X8     760beda    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               lock, design, bench: pass (16 of 16)
X9     2e5daa9    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               lock, design, bench: pass (16 of 16)
P10    2e5daa9    placement    n/a        n/a             n/a          n/a       n/a     n/a               stopped: place.tcl edited during run
X10    b8b0b4b    early        n/a        n/a             n/a          n/a       n/a     n/a               P9 database: exceptions, constrained pass
X11    b8b0b4b    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               E1 layout: exceptions, constrained pass
X12    158dcd2    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               design, bench, coverage, mutants: pass
S12    a2d0437    synthesis    -258       -48,647         n/a          n/a       n/a     35,524            176,852 cells; selector, normalize, minors
X13    8106515    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               design, bench, coverage, mutants pass
X14    3d5f643    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               design, bench, coverage pass; bench 64 s
P11    a2d0437    placement    n/a        n/a             n/a          n/a       n/a     n/a               S12, timing-driven, repair; not ended
P12    a2d0437    placement    -452       -390,388        n/a          n/a       n/a     n/a               S12, before repair; not ended; record P11
S13    5701e5c    synthesis    -116       -8,163          n/a          n/a       n/a     36,161            179,249 cells; determinant, gram
M1     9a2079b    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               mutants fail: 25 of 30 (determinant draw)
M2     662715f    make ci      -305       -142,276        13.3         n/a       n/a     38,901            mutants 26 of 30 and 14 of 20; placed without timing-driven mode or repair
S14    c3e4bf7    synthesis    -59        -883            n/a          n/a       n/a     36,031            175,971 cells; normalizer, covariance
P14    c3e4bf7    placement    n/a        n/a             n/a          n/a       n/a     n/a               S14, timing-driven; stopped for S15
S15    7fef8c4    synthesis    -24        -194            n/a          n/a       n/a     35,658            170,972 cells; minors Booth slices, adders
M3     b47d971    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               design, bench, coverage, mutants pass: 28 of 30, 15 of 20
P13    5701e5c    placement    -4         -40             20.4         n/a       n/a     38,792            S13, timing-driven, repair; record P13
F2     4a981fb    global route -192       -41,178         -6.8         0         n/a     40,470            P13 layout, tree and hold; route stopped; record F2
P15    7fef8c4    placement    -3         -5              13.4         n/a       n/a     37,938            S15, timing-driven, repair; -21 ps before repair
M4     5345bbe    make ci      -536       -92,618         n/a          n/a       n/a     n/a               S15 RTL: all pass; placed without timing-driven mode or repair
F3     5300172    global route -250       -128,676        -2.8         0         n/a     39,579            P15 layout, tree and hold; record F2
C3a    652a991    clock tree   -259       -34,255         -74.3        n/a       n/a     39,160            P15; gates in groups of 24, builder's delay estimate; record F4
C3b    652a991    clock tree   -286       -33,941         -62.7        n/a       n/a     39,124            as C3a, one tree; enable left to repair_design
C3c    652a991    clock tree   -185       -23,307         -82.5        n/a       n/a     38,830            as C3a, groups of 48
C4a    652a991    global route -45        -3,780          -0.8         0         n/a     40,020            groups of 24, enable trees, early leaves, setup repair on the tree
C4b    652a991    clock tree   -178       -49,481         -79.9        n/a       n/a     38,929            as C4a, groups of 32; tree stage only
C5a    652a991    clock tree   -170       -79,606         -73.7        n/a       n/a     38,483            as C4a, gates drive their registers, ICGx4
F4     652a991    detail route -41        -550            -2.9         0         0       39,088            C5b (groups of 32, ICGx5) to the stream; flow STA on its SPEF; record F4
X15    652a991    sign-off     -49        -718            -2.2         n/a       n/a     n/a               F4 layout: slack and electrical open; record F4
X16    652a991    sign-off     n/a        n/a             n/a          n/a       0       n/a               F4 layout: routing, placement, macros, grid, LVS, DRC pass
E2     2bdc011    ECO          +5         0               +10.0        n/a       n/a     n/a               F4 routed: threshold swaps, 51 hold buffers; reroute not run
S16    3fb6003    synthesis    n/a        n/a             n/a          n/a       n/a     35,658            170,970 cells; est_valid off the word enables
P16    3fb6003    placement    -6         -15             9.3          n/a       n/a     37,934            S16 on the frozen outline, 51% utilization
T1     e2effcb    clock tree   -162       -62,358         -50.6        n/a       n/a     38,383            P15; own tree draft; record K1
T2     e2effcb    clock tree   -160       -48,581         -51.5        n/a       n/a     38,415            P15; span doubling, SLVT buffers; record K1
T3     e2effcb    global route -29        -497            +10.0        0         n/a     n/a               P15; tree of e2effcb, hold, shift hold, repair on routes
K1a    541a0de    clock tree   -72        -14,244         -67.2        n/a       n/a     n/a               P16; own trees; record K1
K1b    541a0de    hold         -79        -210            +15.0        n/a       n/a     38,925            5,375 func and 9 shift hold buffers
K1c    541a0de    global route -50        -56             +10.1        0         n/a     n/a               repair on the routes, 107 hold buffers
K1d    541a0de    detail route -28        -28             -2.5         0         0       n/a               44 min on 10 threads, 25.5 GB; flow extraction
K1e    9c7ce54    ECO, final   +6.5       0               +9.7         n/a       0       n/a               swaps, 50 hold buffers, full reroute; utilization 52.86%
X19    fac245c    sign-off     +6.5       0               -18.7        n/a       n/a     n/a               K1 layout: clocks and electrical pass; hold shift on rst_core_n only
S17    c364a67    synthesis    n/a        n/a             n/a          n/a       n/a     35,616            170,545 cells; register names kept, Icarus RTL
P17    c364a67    placement    -4         -14             7.8          n/a       n/a     37,897            S17 on the frozen outline, 51% utilization
K2a    1883396    clock tree   -159       -44,806         -48.7        n/a       n/a     38,345            P17; trunk repeaters every 150 um; record K1
K2b    1883396    hold         -91        -92             +14.8        n/a       n/a     38,869            5,023 hold buffers; setup met before them
K2c    1883396    global route +9.6       0               +10.0        0         n/a     n/a               K2b; repair on the routes: 622 resized (240 Vt), 71 hold buffers
K2d    1883396    detail route +17.5      0               +1.2         0         0       n/a               50 min on 8 threads, 25.3 GB; flow extraction; record K2
K2e    cb1fce7    ECO, final   +17.5      0               +1.2         n/a       0       n/a               nothing to repair in either mode, no reroute; utilization 52.77%
X20    2407858    sign-off     n/a        n/a             n/a          n/a       n/a     n/a               K2, whole run stopped after 77 min: gatesim timed out on 2 of 3 starts
X21    78d074b    sign-off     +17.5      0               -0.7         n/a       n/a     n/a               K2, make signoff: FAIL on hold at FF, one scan input; record K2
K3     47c799b    ECO, final   +17.5      0               +1.2         n/a       0       n/a               K2 with 31 clock threshold swaps, skew 76.9 ps at SS; branch t-clock-eco
X22    47c799b    sign-off     +17.5      0               -0.6         n/a       n/a     n/a               K3: slack, clocks, electrical only; same misses as X21
K4     8f69673    ECO          +17.5      0               +10.1        n/a       n/a     n/a               K2 routed: 20 hold buffers on estimated wires; stopped before reroute
K5     7828393    ECO, final   +15.5      0               +3.8         n/a       0       n/a               K2 routed: 41 gates moved, 1 copied, 20 hold buffers, reroute 0 viol.; 36 clock and 6 hold swaps; record K5
X23    7828393    sign-off     +15.5      0               +3.8         n/a       n/a     n/a               K5, whole run: FAIL only on the two stale pending rows; every other item passes; record K5
X24    cff20af    sign-off     +15.5      0               +3.8         n/a       n/a     n/a               K5, --only slack,clocks without the pending list: slack 36 of 36, clocks 16 of 16: PARTIAL
X25    1a18dcf    sign-off     +15.5      0               +3.8         n/a       n/a     n/a               K5, make signoff, no pending list: SIGNOFF PASS, own checks pass; release 1.0
K6     1a18dcf    detail route -3.6       -6              -22.2        0         0       38,877            make THREADS=8 from an empty folder; ECO stopped (RSZ-0074); record K6
K6b    8ff6ffe    ECO, final   +6.1       0               +1.3         n/a       0       n/a               K6 with the slew repair fix: 350 nets rerouted; skew 86.7 ps, latest 378.8 ps; record K6
K7     9160adb    ECO, final   +17.5      0               -1.8         n/a       69      n/a               K2 routed as K5, touched nets only; ECO check fails; branch t-eco3
S18    25b3b2e    synthesis    n/a        n/a             n/a          n/a       n/a     n/a               two clones, empty folders: one netlist checksum (a8f34f72); record K8
C7     25b3b2e*   clock tree   n/a        n/a             n/a          n/a       n/a     n/a               K6 placed; own drivers of long top wires: 338.5 ps, skew 63.5 at SS (estimates); record K8
C7b    25b3b2e*   clock tree   n/a        n/a             n/a          n/a       n/a     n/a               C7 again: the same database checksum
C8     25b3b2e*   clock tree   n/a        n/a             n/a          n/a       n/a     n/a               drivers from level 2: 338.4 ps, skew 63.9 (estimates)
C9     25b3b2e*   clock tree   n/a        n/a             n/a          n/a       n/a     n/a               drivers at level 4 only: 341.2 ps, skew 65.4 (estimates)
C10    25b3b2e*   clock tree   n/a        n/a             n/a          n/a       n/a     n/a               C9, gate copies of 16: 338.2 ps, skew 65.3 (estimates)
C11    25b3b2e*   clock tree   n/a        n/a             n/a          n/a       n/a     n/a               C7, early leaves rounded: 338.5 ps, skew 63.5 (estimates)
K8a    25b3b2e*   detail route n/a        n/a             n/a          0         0       n/a               C7 routed: clk_core 358.9 ps, skew 95.6 at SS before the ECO
K8a    25b3b2e*   ECO, final   +10.8      0               +8.5         n/a       0       n/a               136 hold buffers, full reroute, 169 skew swaps: 357.8 ps, skew 86.1 at SS (limits missed)
K8b    25b3b2e*   detail route n/a        n/a             n/a          n/a       n/a     n/a               C9 routed; stopped in detailed routing, as two routes exceed the memory
K8c    25b3b2e*   detail route n/a        n/a             n/a          0         0       n/a               balanced level-2 inputs, clocks on M6 and M7: 325.7 ps, skew 46.3 at SS before the ECO
K8c    25b3b2e*   ECO, final   +7.0       0               +4.2         n/a       0       n/a               14 hold buffers, full reroute, no skew swap: 325.0 ps, skew 45.4 at SS; hold swaps undone
K8c2   92cd7ef*   clock ECO    +6.4       n/a             +8.0         n/a       n/a     n/a               K8c's clock ECO again, new hold-swap rule: 4 swaps kept; hold from the FF session
C12    7af49d2    clock tree   n/a        n/a             n/a          n/a       n/a     n/a               K8c's tree, clocks estimated on M6 and M7: 321.7 ps, skew 38.9 at SS (estimates)
C12b   7af49d2    clock tree   n/a        n/a             n/a          n/a       n/a     n/a               C12 again: the same database checksum
K9     77aa69c    placement    -3.1       n/a             +9.0         n/a       n/a     n/a               release build, ``make gds`` from an empty folder, 8 threads; record K9
K9     77aa69c    global route +9.9       n/a             +10.2        0         n/a     n/a               1,297 hold buffers; clk_core 318.2 ps, skew 38.9 at SS on tree estimates
K9     77aa69c    detail route n/a        n/a             n/a          0         0       n/a               routed extraction: clk_core 315.2 ps, skew 43.8 at SS before the ECO
K9     77aa69c    ECO, final   +19.3      0               +9.3         n/a       0       n/a               8 gates moved, 4 hold buffers, full reroute, no swap: 314.8 ps, skew 43.3 at SS
V5     77aa69c    views        n/a        n/a             n/a          n/a       n/a     n/a               K9 views: arcs within 3.0 ps, stack passes on the views
X26    03731dd    sign-off     +19.3      0               +9.3         n/a       n/a     n/a               K9, make signoff, no stage rebuilt: SIGNOFF PASS, own checks pass; release 1.0.1
K10    adac4ab    placement    -47.0      n/a             +8.2         n/a       n/a     n/a               repaired RTL, ``make gds`` from an empty folder; report link at the south edge; record K10
K10    adac4ab    clock tree   n/a        n/a             n/a          n/a       n/a     n/a               clk_core 305.9 - 334.8 ps, skew 28.9 at SS on estimates: aim of 330 ps missed
K10    adac4ab    global route -44.0      n/a             +8.9         0         n/a     n/a               1,525 hold buffers; only ``rpt_out_ready`` to ``out_data`` fails
K10    adac4ab    detail route -12.95     n/a             -1.64        0         0       n/a               routed extraction before the ECO: clk_core 338.2 ps, skew 45.4 at SS
K10    adac4ab    ECO, final   -14.2      -341.2          +8.0         n/a       0       n/a               2 gates moved, 8 hold buffers, full reroute, 1 hold swap: 339.5 ps, skew 45.2 at SS
K11    7658779    placement    -1.3       n/a             +7.5         n/a       n/a     n/a               K10's synthesis; report link region during global placement; record K11
K11    7658779    clock tree   n/a        n/a             n/a          n/a       n/a     n/a               balance rounded down: clk_core 274.2 - 305.9 ps, skew 31.8 at SS on estimates
K11    7658779    global route +10.0      n/a             +10.0        0         n/a     n/a               1,352 hold buffers
K11    7658779    detail route +4.70      n/a             +4.73        0         0       n/a               routed extraction before the ECO: clk_core 305.9 ps, skew 43.8 at SS
K11    7658779    ECO, final   +7.0       0               +8.8         n/a       0       n/a               3 gates moved, 1 copied, 16 hold buffers, full reroute, no skew swap: 306.6 ps, skew 44.6 at SS
K11    68f3743    slew, final  +7.0       n/a             +8.8         n/a       n/a     n/a               slew stage at SS: 2 driver swaps, 325.8 and 322.8 ps to 314.9 and 281.8 ps; record K11
X27    68f3743    sign-off     n/a        n/a             n/a          n/a       pass    n/a               K11, ``make signoff`` stopped after 52 min: electrical fails, 39 tie-low loads at 331.8 ps at FF
V6     68f3743    views        n/a        n/a             n/a          n/a       n/a     n/a               K11 views before the tie copies: arcs within 5 ps, stack passes on the views
K11b   73e6484    ECO, final   +8.7       0               +9.5         n/a       0       n/a               K11's route, ECO again: 2 tie copies, 16 + 69 hold buffers, full reroute; 306.1 ps, skew 44.8 at SS
K11b   73e6484    slew         +8.7       n/a             +9.5         n/a       n/a     n/a               2 driver swaps at SS (worst left 314.1 ps), none above 310 ps at FF
V7     73e6484    views        n/a        n/a             n/a          n/a       n/a     n/a               K11b views: arcs within 2.8 ps, stack passes on the views; report hop +91.3 ps at SS
X28    73e6484    sign-off     +8.7       0               +9.5         n/a       pass    n/a               K11b, ``make signoff``, no stage rebuilt: SIGNOFF PASS, own checks pass; record K11, section 7
K12    a51316b    ECO, final   +8.7       0               +9.5         n/a       0       n/a               ``make gds`` from an empty folder, 2 h 10 min: DEF, netlists and SPEF equal to K11b's; record K12
V1     660637a    views        n/a        n/a             n/a          n/a       n/a     n/a               F4 views: arcs within 3.3 ps, hops pass
V2     3e280d1    views        n/a        n/a             n/a          n/a       n/a     n/a               K1 views: arcs within 2.9 ps, hops pass
V3     75342a0    views        n/a        n/a             n/a          n/a       n/a     n/a               K2 views: arcs within 2.2 ps, hops pass on the views
V4     7828393    views        n/a        n/a             n/a          n/a       n/a     n/a               K5 views: arcs within 2.4 ps, hops pass on the views
K13    603abde    placement    -7.65      -181.33         +7.74        n/a       n/a     n/a               ``make gds`` from an empty folder; before repair -131.6 ps in the lane's new W sum
K13    603abde    clock tree   -83.20     -253.25         +14.85       n/a       n/a     n/a               1,244 hold buffers; setup at the write data of ``u_wide_sram``
K13    603abde    global route +8.28      0               +10.07       0         n/a     n/a               24 buffers, 10 hold buffers
K13    603abde    detail route n/a        n/a             n/a          0         0       n/a               23 min, 25.4 GB peak
K13    603abde    ECO, final   +5.6       0               +9.3         n/a       0       n/a               2 gates moved, 1 tie copy, 20 hold buffers, full reroute; 267.1 - 309.3 ps, skew 42.2 at SS
V8     8d45164    views        n/a        n/a             n/a          n/a       n/a     n/a               K13 views: arcs within 3.3 ps; stack fails, report hop -32.3 ps at SS
X29    8d45164    sign-off     n/a        n/a             n/a          n/a       pass    n/a               K13: clocks fail, 85 clock pins over 60 ps at TT (68.4 ps); stopped by the kernel (memory)
K13b   056d663    slew, final  +4.7       n/a             +9.3         n/a       n/a     n/a               K13 with 18 port-path swaps: report port slacks 168.1 and 47.8 ps at SS; record K13
V9     056d663    views        n/a        n/a             n/a          n/a       n/a     n/a               K13b views: arcs within 3.3 ps, stack passes; report hop +58.7 ps at SS
X30    056d663    sign-off     +4.7       0               +9.3         n/a       pass    n/a               K13b: SIGNOFF FAIL, clocks only (85 clock pins over 60 ps at TT, 68.4 ps); record K13
K13d   9f45534    clock tree   -78.22     n/a             +14.85       n/a       n/a     n/a               K13's placement, BUFx6f last leaf delay: no clock pin over 55 ps at TT on estimates
K13d   9f45534    global route +9.64      0               +8.18        0         n/a     n/a               26 buffers, 12 hold buffers; built in the session of X30
K13d   ce0f4ef    detail route n/a        n/a             n/a          0         0       n/a               resumed by ``make gds``: 24 min, 25.2 GB peak
K13d   ce0f4ef    ECO, final   +7.6       0               +9.8         n/a       0       n/a               2 gates moved, 1 copied, 1 tie copy, 18 hold buffers, full reroute; 26 port-path swaps, 1 slew swap
V10    ce0f4ef    views        n/a        n/a             n/a          n/a       n/a     n/a               K13d views: arcs within 3.5 ps, stack passes; report hop +53.7 ps at SS
X31    ce0f4ef    sign-off     +7.6       0               +9.8         n/a       pass    n/a               K13d: SIGNOFF PASS (28 checks); own check-floorplan fails at 53.003% (placed bound 53%); record K13
X31b   99092cc    own checks   +7.6       0               +9.8         n/a       n/a     n/a               K13d: every own check of ``make signoff`` passes, floorplan at 53.00% of 55%
K14    ce0f4ef    all, final   n/a        n/a             n/a          n/a       n/a     n/a               ``make gds`` from an empty folder: DEF and netlists equal to K13d's; 2 h 11 min
X32    99092cc    sign-off     +7.6       0               +9.8         n/a       pass    n/a               K14: SIGNOFF PASS (28 checks) and every own check passes, figures equal to X31's; record K13
N1     508ebff    model        n/a        n/a             n/a          n/a       n/a     n/a               ``make model-draws``: 42,000 channels, 59 lose more than 1.0.1, 2 rank-one higher; record N1
N2     14e4cf8    model        n/a        n/a             n/a          n/a       n/a     n/a               lane variants on N1's draws: 20-bit entries with W, or Givens rotations at 14 bits, meet both bounds; record N2
S19    c814480    synthesis    n/a        n/a             n/a          n/a       n/a     32,748            147,033 cells; elimination lane (K15's synthesis)
P18    c814480*   placement    n/a        n/a             n/a          n/a       n/a     n/a               stopped in repair; the RTL before its rewrite for Icarus, same outputs
X33    99092cc    bench        n/a        n/a             n/a          n/a       n/a     n/a               lane of 603abde on c814480's ``high_snr``: fails on two channels (h 82, h 65)
N3     c814480    model        n/a        n/a             n/a          n/a       n/a     n/a               ``make model-draws``: every class check passes, worst layer 7.4 LSB above MMSE; record N3
N3a    c814480    model        n/a        n/a             n/a          n/a       n/a     n/a               elimination widths 16 to 22 on N3's draws: 18 bits leave 24.2 LSB; record N3
K15    c814480    placement    -156.2     -76,753         n/a          n/a       n/a     n/a               ``make gds`` from an empty folder, stopped: elimination scaling -156.2 ps; record K16
K16    dc48a89    placement    -0.73      -1.34           +14.45       n/a       n/a     34,498            ``make gds`` from an empty folder; before repair -78.57 ps; record K16
K16    dc48a89    clock tree   -0.75      n/a             +15.04       n/a       n/a     n/a               1,120 hold buffers
K16    dc48a89    global route +8.68      n/a             +10.38       0         n/a     n/a
K16    dc48a89    detail route n/a        n/a             n/a          0         0       n/a               21 min 34 s, 23.0 GB peak
K16    dc48a89    ECO, final   -4.1       n/a             +10.3        n/a       0       n/a               second extraction -23.2 ps; 10 port-path swaps leave ``rpt_out_ready`` at -4.1 ps
X34    dc48a89    sign-off     n/a        n/a             n/a          n/a       pass    n/a               K16: ended with the session, no verdict; ``rtl`` fails (44 registers); record K16
K17    e91fc25    placement    -1.00      -1.92           +14.45       n/a       n/a     34,477            ``make gds`` from an empty folder, 2 h 25 min; before repair -111.28 ps; record K16
K17    e91fc25    clock tree   -35.11     -98.91          +15.00       n/a       n/a     35,076            1,294 hold buffers
K17    e91fc25    global route +9.74      0               +10.01       0         n/a     n/a               616 cells resized, 26 hold buffers
K17    e91fc25    detail route n/a        n/a             n/a          0         0       n/a               27 min 27 s, 23.0 GB peak
K17    e91fc25    ECO, final   +26.5      0               +9.3         n/a       0       n/a               12 tie copies, 56 nets changed, full reroute, 2 hold swaps; 15 port-path swaps, no setup swap
X35    e91fc25    sign-off     +26.5      0               +9.3         n/a       pass    n/a               K17: SIGNOFF PASS (28 checks); own check-design fails at 47.62% utilization; record K16
V11    e91fc25    views        n/a        n/a             n/a          n/a       n/a     n/a               K17 views: arcs within 2.7 ps, stack passes; report hop +151.1 ps at SS
X36    e91fc25    equivalence  n/a        n/a             n/a          n/a       n/a     n/a               ``make equivalence GOLD_REV=dc48a89``: 48 signals of z and the exponent step unproven
====== ========== ============ ========== =============== ============ ========= ======= ================= =======================================

Areas include the ten SRAMs (14,045 um2). S2 combines the lane of 130fde8
with the earlier control logic. Synthesis rows from S6 on are timed on ideal
clocks without wires or buffering, so their figures are optimistic for wire
delay and pessimistic for high-fanout nets. S7 kept the slice products as
modules by an attribute that was not committed, and S8 used an earlier copy
of the synthesis script (record S6). S11 is S10's RTL with ``ABC_AREA = 1``.
Rows C3a to C5a ran the clock-tree stage of commit 652a991 with its group
size, gate master and tree-builder option set by hand as the note says,
on the P15 database; F4 ran the stages of 652a991 unchanged (record F4).
A commit marked * carries the uncommitted changes of the trial snapshots
that record K8 describes; they landed in the commit after it. P18 ran on
the working tree before commit c814480, whose lane files differ from it
only in the generate loops that Icarus needs.
