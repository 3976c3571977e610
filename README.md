# Oldcastle-PMI

Oldcastle-PMI (`pmi`) is the Type I precoder and rank search engine of a 5G
handset modem. For one downlink component carrier it forms the port covariance
of every 4-Rx by 4-port channel estimate, evaluates each allowed precoder of
ranks 1 to 4 from the 3GPP four-port single-panel codebook with an MMSE
receiver, sums the mutual information per subband and over the band, and sends
a 64-bit report on a chain through the four stacked instances of the modem.
It is hardened in ASAP7 as one flat block with ten 256x128 SRAMs at 1.0625 GHz
(941 ps at SS, 0.63 V, 100 C).

![routed layout, run K17](runs/layout.png)

The picture shows the routed stream of layout K17 (`make picture`), with
the SRAM bands at the south and north edges and the logic in the middle
band.

## Status

The RTL, last changed at commit e91fc25, forms each layer's SINR from its Schur
complement by division-free elimination on 20-bit entries (specification,
sections 3.6 to 3.8). On the 42,000 channels of run N3 no choice loses more
than a quarter bit against the floating point best where release 1.0.1 lost
no more, none takes a higher rank at that cost, and no layer lies more than
7.4 LSB above the MMSE value. It keeps the repairs after release 1.0.1 of
`STATUS` after a ring reset, the selector's SRAM 8 read on an empty mask
and the 10% margin on the SRAM's setup and hold checks (Oldcastle-PMI
Release Notes, section 1).

Layout K17 was built by `make gds` from an empty folder at commit e91fc25,
with no step by hand, in 2 h 25 min (record K16). Sign-off run X35, `make
signoff` on K17's folder at the same commit, rebuilt no stage and ended in
SIGNOFF PASS. Every own check that it runs after the command passed but
`make check-design`: the routed utilization is 47.62% of the frozen core,
below the window of 51% to 55%, because the elimination lane is smaller
than the lane that the outline was derived for. That item stands in
`signoff/pending`, so K17 is not signed off by the specification's
definition, and no layout of the present RTL is.

Release 1.0.1 (tag `v1.0.1`) is signed off on layout K9 (run X26), and
stays the last release. Layout K13d, of commit ce0f4ef with the lane of
commit 603abde, passed sign-off in runs X31 and X32 and is not a layout of
the present RTL.

The table below gives each target with the run that measured it.

| Target                                   | Limit                     | Measured                         | Run  |
|------------------------------------------|---------------------------|----------------------------------|------|
| Core clock at SS, 5% OCV, 28 ps setup    | 941 ps                    | +26.5 ps, no failing endpoint (`u_accumulator/half_q[18]` to the write data of `u_wide_sram`, an estimate on the SRAM's typical view); shift mode +752.7 ps | X35 |
| Hold, every mode and corner              | 0 ps (flow aim 5 ps)      | +9.3 ps at FF in both modes (`u_accumulator/g_sum[11].sum[5]` to the write data of `u_sum_sram`, an estimate); +20.9 ps at SS, +14.4 ps at TT | X35 |
| Throughput, report interval x lanes      | at most 70,144 cycles     | 54,391 (LANES = 1)               | bench, X35 |
| Chain and ring hops                      | chain at most 3 clk_core cycles, ring exactly 3 clk_ring cycles | chain 2 cycles on 300 reports, ring 3 cycles on 317 frames (RTL) | `make hops`, X35 |
| Running-sum update                       | one cycle (a lane adds into one sum on consecutive cycles) | 2,456 back-to-back adds of 4,520 all in the flushed sums (RTL); accumulator alone, adds 1 to 4 cycles apart all in the sums | `make hops`, X35 |
| Cells (sign-off count, buffers and ties aside) | at most 340,000     | 130,325 of 140,045 synthesized   | X35  |
| Utilization and outline                  | 53% +- 2, aspect 1.98 to 2.02, die at most 75,000 um2 | 47.62%, below the window (`make check-design` fails); die 194.13 x 386.10 um (74,954 um2), aspect 1.9889 | X35 |
| SLVT share                               | at most 25%               | 1.08% by count (1,558 of 143,653 cells), 2.11% by area (clock trees, gates and the ECO's swaps are SLVT) | X35 |
| Middle band density                      | below 60%                 | 42.04%                           | X35  |
| Clock insertion delay and skew, clk_core | 350 ps, 80 ps at SS, TT, FF | 258.5 to 306.2 ps, skew 47.7 ps at SS; 210.8 to 249.6 ps, skew 38.9 ps at TT; 183.9 to 224.6 ps, skew 40.8 ps at FF; no skew swap | X35 |
| Clock insertion delay and skew, clk_ring | 350 ps, 80 ps             | 173.9 to 182.4 ps at SS, 141.2 to 149.2 ps at TT, 124.5 to 132.4 ps at FF | X35 |
| Clock pin slew, port registers           | 60 ps at TT (sign-off)    | none of 16,877 clock pins over 60 ps at TT in either mode, worst 48.0 ps at `u_covariance_unit/partial[0][31]`; port register skew 15.2 ps at SS against 47.1 ps | X35 |
| Scan chains                              | 16, shift by simulation   | 16 chains, 16,851 flops, all shift (`make scan-sim`) | X35 |
| Detailed routing                         | no violation              | 0 (ECO reroute); sign-off: 0 opens, shorts or rule violations on 145,210 nets | K17; X35 |
| DRC, LVS                                 | sign-off                  | pass, pass                       | X35  |
| Static IR drop                           | at most 2% per rail       | 0.90% VDD, 1.02% VSS, fed at the 54 M7 pin shapes of each rail | X35 |
| Power on the workload                    | reported                  | 121.4 mW at TT, of which 59.9 mW in the ten SRAMs from their Liberty view (an estimate); cell leakage 1.54 mW at TT | X35 |
| Electrical (slew, capacitance)           | sign-off                  | pass: slew and capacitance within Liberty's and the SDC's limits in both modes at every corner; worst slew 293.5 ps at SS and 301.9 ps at FF (`u_estimate_buffer.g_bank_sram[0].u_sram/_815_/B`) | X35 |

Figures come from the runs listed in `runs/runs.rst` (records in `runs/`)
and from `make bench` and `make hops`. `runs/signoff.csv` holds X35's
figures, written by its `--record`.

### Own checks

Each of these is a project script, seen to fail once on a bad input. The
sign-off command makes none of them. The figures are from the final
database and SPEF of K17, with each check run by `make signoff` after the
sign-off command in run X35 at commit e91fc25, unless another run is named.

| Check                  | Result                                                         |
|------------------------|----------------------------------------------------------------|
| `make check-design`    | FAIL: utilization 47.62% outside 51% to 55%; SLVT 1.08% by count (1,558 of 143,653; 2.11% by area), aspect 1.9889, middle band 42.04% pass. It also fails on the F4 layout of the old outline (46.91%) |
| `make check-clock`     | pass: clk_core 258.5 to 306.2 ps, skew 47.7 ps at SS; 210.8 to 249.6 ps, skew 38.9 ps at TT; 183.9 to 224.6 ps, skew 40.8 ps at FF; clk_ring 173.9 to 182.4 ps at SS (skew 8.5 ps), 141.2 to 149.2 ps at TT, 124.5 to 132.4 ps at FF. K2, before the clock ECO, missed the skew limit at SS with 86.7 ps |
| `make check-clock-aim` | pass: 269.6 to 308.0 ps, skew 38.4 ps at SS on the tree stage's estimates (TT 253.0 ps, 38.4 ps; FF 225.5 ps, 39.7 ps) and 258.6 to 305.9 ps, skew 47.3 ps routed before the ECO (TT 249.9 ps, 39.5 ps; FF 224.9 ps, 41.6 ps), within 330 ps and 70 ps; fails on K8a (358.9 ps, skew 95.6 ps at SS), on K6 (379.5 ps, 95.3 ps) and on K10's tree (334.8 ps at SS) |
| `make check-timing`    | pass: setup +26.5 ps at func SS; hold +20.9, +14.4 and +9.3 ps in func and +34.8, +22.3 and +9.9 ps in shift at SS, TT and FF, no hold endpoint under 5 ps; fails on K5 with +2.0 ps (func FF, from `scan_in[2]`) and +0.8 ps (shift FF, from `rpt_out_ready`) |
| `make check-floorplan` | pass on the final database with the routed bound of 55%: utilization 47.62%, 16 chains, 16,851 scan flops, middle band 41.6%. In X31, with the placed design's bound of 53%, it failed on K13d at 53.00% |
| `make scan-sim`        | pass on the final netlist: 16 chains, 16,851 flops, 8,316 shifts of flush and pattern, no wrong or unknown bit |
| `make stack-timing`    | pass with the final SPEF: report hop setup +153.5 ps at SS and hold +153.2 ps at FF; ring hop +4,535.1 and +106.7 ps; the 16 scan hops +9,509.8 and +85.3 ps. Each joined net carries only the driving instance's wire (F1: report hop setup -107.6 ps) |
| `make views`           | pass on K17 (run V11): abstract, pin rules, and every port arc of the 12 Liberty views within 2.7 ps of the block's own timing (limit 5 ps); fails on an abstract without its M7 obstruction, on a moved pin (run V1), and on a view SDC that holds `set_driving_cell` (V2) |
| `make views-stack`     | pass on K17 (run V11): report hop setup +151.1 ps at SS and hold +154.8 ps at FF, ring hop +4,531.7 and +110.0 ps, 16 scan hops +9,507.6 and +87.0 ps; fails on K13 (V8) with the report hop at -32.3 ps of setup at SS, and at -69.9 ps on a copy of the FF early view with one input's hold raised by 200 ps (V2) |
| `make fourstate`       | pass on the RTL as written and on the front-end elaboration: 2,003 core and 379 ring samples, none unknown, each output checked from the edge that the interface specification (section 9) gives after the reset falls; fails with 2,001 unknown samples on a copy whose `ready_port_q` has no reset. The elaboration's run also prints 17 assertion failures at the first two edges, which the check does not judge (see the known weaknesses) |
| `make equivalence`     | pass with `GOLD_REV=3fb6003`, the RTL before the rewrite for Icarus: 4,314 ports and cut points, 94,071 signals proven, on the RTL of releases 1.0 and 1.0.1. The repairs of commits 37b1924, acd6fea, 354ad7e, 603abde and c814480 change outputs on purpose, so the check does not apply across them. Run X36 on commit e91fc25 against dc48a89 (`GOLD_REV=dc48a89`), whose back end e91fc25 rewrites with the same outputs, fails with 48 signals unproven (see the known weaknesses) |
| `make hops`            | pass on the RTL as written: chain hop 2 cycles (300 reports), ring hop 3 cycles (317 frames), 43 reads in the cycle after their write return the new value, every sum of SRAMs 8 and 9 equal to the sum of the lane results; fails with the ring output registered once more (4 cycles), the report output registered twice more (4 cycles), the sum bypass removed, or the sums written a cycle late (accumulator bench only) |
| `make slew` (flow stage) | on K17: no driver swap at SS or FF, worst slew 293.5 ps at SS; its port step swapped 15 cells and raised the two report port slacks at SS from 185.0 and 21.9 ps to 239.9 and 64.5 ps; its setup step found no endpoint under +5 ps and swapped nothing (on K16's database it took -4.1 to +4.6 ps in 38 swaps); hold through the 15 swapped cells at least 17.1 ps at FF; fails with its threshold list emptied (2 pins above 320 ps on K11) and with its hold floor at 50 ps |
| `make check-model`     | pass on the model of commit e91fc25 (36 and 6 checks): the flat rank-one channel at 36 dB and a rank-one channel at 39.3 dB choose h 0, and the strong beam, the two correlated channels and the two channels of the `high_snr` case choose the floating point best or one of equal capacity, each within 0.00 bits; on 10 channels of each of six classes at each of 10 to 40 dB (420), no choice loses over a quarter bit where release 1.0.1 lost no more, none takes a higher rank at that cost, and no layer lies over 24 LSB above MMSE (worst 6.2 LSB); MI within 1 LSB for Gram diagonals of at least 1,024 LSB (worst 0.58 LSB, 3.58 LSB without the bound). The first two channels fail on release 1.0.1's arithmetic (h 87, 6.14 bits; h 58, 0.92 bits), and the two `high_snr` channels fail on the lane of commit 603abde (h 82, 1.23 bits; h 65, 2.69 bits). The same draws at full size, 1,000 channels a class and SNR (`make model-draws`, run N3 at commit c814480), pass every class check, worst layer 7.4 LSB above MMSE |
| `make unit`            | pass on the RTL of commit e91fc25: the datapath bench bit-exact on 3,000 hypotheses (6,513 layers), whose vectors reach 302 determinants of 0 or less, 321 and 253 void first and second steps, exact ties of both steps with even and odd quotients (163, 178, 95, 58), 12,129 rounded and 2 scaled-up steps (the vectors fail to build unless each is reached); the periphery bench's status check after 100-cycle ring resets at eight points of the handshake (fails at five on release 1.0.1, with counts 506 core cycles old); the selector bench on an empty mask from power-up values 0, 95, 96, 100 and 127 of `best_index_q` (fails at 96, 100 and 127 on release 1.0.1, SRAM 8 read at 228 to 231) |

### Hand-off views

`make views` writes the stream, abstract, netlist, SPEF, pin table, the SDC
of each mode and a late and early Liberty model for each mode and corner
from the final database, each model in a session with one corner loaded
and from an SDC without its driving cell. `make views-stack` times two
abutted instances on them. Run V11 wrote and checked them on layout K17
with `make views VIEWS_JOBS=2` and `make views-stack`, beside sign-off run
X35 (record K16, section 5). Run V5 did so on release build K9 (record K9).
Oldcastle-PMI Integration gives the pins, budgets, insertion delays and hop slacks that
the top level needs. Sign-off was not run on the views.

### RTL freeze

The RTL is frozen at commit 7fef8c4, the RTL that was synthesized as run
S15 and routed as run F4. F4's routed cell area is 39,088 um2, with the ten
SRAMs (14,045 um2), scan, the clock trees, hold and repair buffers and taps.
At 53% utilization and a 2:1 aspect that gives a core of 191.97 x 383.94 um
(711 x 0.27 um wide, 1,422 rows) and a die of 194.13 x 386.10 um, or
74,954 um2 (specification, section 10.1). The routed utilization must stay
within 2 points of 53%, which `make check-design` checks.

After the freeze an RTL change names the report, review case or failing
test that calls for it:

| Commit  | Change                                                   | Reason                                  |
|---------|----------------------------------------------------------|-----------------------------------------|
| 3fb6003 | estimate word registers load whenever the port is ready  | X15: `est_valid` to `word_data_q`, -49.3 ps at func SS |
| 37b1924, 354ad7e, 603abde | lane: rules on the rounding error of its 16-bit determinant D, replaced by the elimination of c814480 | flat rank-one channel at 36 dB reported as rank 4 (`make check-model`, case `high_snr`) |
| acd6fea | status crossing: first request after a ring reset not copied; selector: SRAM 8 reads and member compares need a taken candidate | STATUS 450 core cycles old after a ring reset; `sum_read_in_range` fired on an empty mask (`make unit`) |
| c814480, dc48a89 | lane: each layer's Schur complement by division-free elimination on 20-bit entries, in place of the 16-bit minors and determinant (specification, sections 3.6 to 3.8); dc48a89 restructures its scaling, product trees and back-end selects with the same outputs | lane of 603abde chose h 82 for h 43 (1.23 bits less) and h 65 for h 89 (2.69 bits less) at 30 and 40 dB (`make check-model`, case `high_snr`); placement K15 of c814480, -156.2 ps at SS in the scaling |
| e91fc25 | lane back end: each half's registers written by constant index, same outputs | sign-off run X34: 44 registers of `lane_backend` unmatched in the netlist (check `rtl`) |

The earlier freeze at commit 84cc827 (run F1) set an outline of 200.93 x
402.03 um that was never built. The changes after it (commits a59691a,
e7611b3, 6a5c945, 2e5daa9, 53a4472, 9d7e728, 1475b11, db3fc7f, a296dcf,
c3e4bf7 and 7fef8c4) cite the setup paths of F1 or of later syntheses and
placements, and keep every output bit and cycle.

## Layout of the repository

| Folder          | Content                                                        |
|-----------------|----------------------------------------------------------------|
| `doc/`          | specification, interface, integration notes, plan review table, release notes |
| `rtl/`          | SystemVerilog, one module per file                             |
| `tb/`           | self-checking testbench, SRAM and clock-gate models            |
| `model/`        | bit-exact Python model, table and case generators, model checks |
| `tests/cases/`  | test inputs written by `model/gen_cases.py`                    |
| `tests/unit/`   | datapath and periphery unit benches                            |
| `constraints/`  | SDC for the `func` and `shift` modes                           |
| `flow/`         | synthesis settings and the Tcl stages of the back end          |
| `signoff/`      | sign-off configuration, locked limits, open items              |
| `runs/`         | run table, run records, layout picture                         |
| `study/`        | sized experiments for the lane's arithmetic, outside the build and CI |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check that it makes; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis front end and the
ASAP7 platform), Yosys with `read_slang`, KLayout (stream out), Verilator,
Icarus Verilog and Python 3. Only the ASAP7 kit of the platform is used.

## Commands

| Command                 | What it does                                                    |
|-------------------------|-----------------------------------------------------------------|
| `make ci`               | the test command: model checks, unit benches, testbench, mutants and coverage, synthesis, floorplan and placement, early sign-off and the floorplan rules |
| `make signoff`          | every stage to the stream, then `signoff run signoff/pmi.toml --record` on `BUILD`'s files (reports in `SIGNOFF_OUT` where given) and every own check below |
| `make check-model`      | model checks                                                    |
| `make bench`            | `signoff run signoff/pmi.toml --only lock,design,bench,mutants,coverage` |
| `make place`            | synthesis, floorplan, power grid, scan and placement            |
| `make cts`              | clock gates at their registers, clock trees, SRAM clock buffers, scan chains by clock group, and hold repair |
| `make grt`, `make route`| global and detailed routing, filler                             |
| `make eco`              | ECO on the routed database: extraction, threshold swaps for setup, clock gates moved to their registers or copied, and where gates moved or slew, capacitance or hold misses remain, buffers and a reroute; then on a second extraction, threshold swaps for clock skew and for hold in both modes |
| `make slew`             | slew misses on the routed ECO database at SS alone, by driver threshold swaps above 310 ps; the report hop's two port paths at SS alone, by threshold swaps while their slacks sum to under 210 ps; every cell on a path under +5 ps of setup at SS, by a swap to the next faster threshold; slew misses at FF alone; then hold at FF alone through each swapped cell (at least 5 ps) |
| `make final`, `make gds`| final database, DEF, netlist and SPEF; KLayout stream           |
| `make early`            | `signoff run --early` on the placed database                    |
| `make check-floorplan`  | floorplan and scan rules (placed database unless `CHECK_FLOORPLAN_DB` names another) |
| `make check-design`     | SLVT share, utilization, aspect and middle-band density         |
| `make check-clock`      | insertion delay and skew at SS, TT and FF, stage delays by tree level, SRAM clock against its address registers |
| `make check-clock-aim`  | clk_core against the design aims of 330 ps and 70 ps (`CLOCK_AIM`) on the tree stage's estimates and on the routed extraction before the ECO, at SS, TT and FF |
| `make check-timing`     | the flow's setup and hold on the final extraction, each mode and corner in a session of its own; hold must reach 5 ps (`HOLD_AIM`) |
| `make stack-timing`     | flat timing of two abutted instances at SS and FF in both modes |
| `make scan-sim`         | flush and pattern through all 16 scan chains of the final netlist |
| `make fourstate`        | four-state Icarus simulation: no control output unknown after reset |
| `make equivalence`      | formal equivalence of the RTL with `main` (`GOLD_REV` names another revision) |
| `make hops`             | chain and ring hop latency, running sums under back-to-back adds (about one minute, not in `make ci`) |
| `make views`            | hand-off views of `BUILD`'s final database and their checks (`VIEWS_JOBS` sessions side by side) |
| `make views-stack`      | two abutted instances timed on the Liberty views at SS and FF in both modes |
| `make picture`          | the routed layout picture, `runs/layout.png`                    |
| `make cases`            | regenerate `tests/cases` from the model                         |
| `make model-draws`      | the model's channel-class draws at 1,000 channels a class and SNR (about 20 minutes on one core, not in `make ci`) |

Build results go to `build/`, which is never committed. Each stage writes
its own database and reruns only when the content of its inputs changes.

## Known weaknesses

- Mutants that survive the testbench without a proof (sign-off run X35 at
  commit e91fc25: 26 of 30 and 16 of 20 caught): a bit of a Gram output
  register inverted (`lane_gram.sv`, line 816), a select copy of the Gram
  loading inverted (`lane_gram.sv`, line 238), the settle count of the
  status transfer skipped (`status_crossing.sv`, line 36), the reset term of
  the lane and selector clock-gate enables stuck at 0 (`pmi.sv` line 227,
  and twice `selector.sv` line 54), and two in the elimination: one bit of
  the leading-one search's first level inverted in a first-step control
  (`lane_scale_control.sv`, line 35) and bit 3 of a scaled entry's first
  shift stage stuck at 0 (`lane_eliminate.sv`, line 118). The datapath unit
  bench fails on the last one applied to every scaled entry (83 of 6,513
  layers differ from the model). Bit 7 of the first
  search level inverted in every control passes that bench's 3,000
  hypotheses, and no proof shows whether a leading one that low is reached.
  The inverted Gram register flips its bit on every
  cycle that it is not loaded, and it is read an even number of cycles
  after each load, so it reads correctly. The mutated load select still
  loads its register in the one cycle that is read.
  The skipped settle count only shortens the time between status
  transfers, which stays inside the 128-cycle bound, so it is a crossing
  fault that no zero-delay simulation shows. The reset terms change
  behaviour only from a start state that a legal run never reaches (a lane
  flop valid while the lane is idle). The bench's `power_up` run starts
  every flop from a random value (seed 5) and holds each reset for its
  minimum length, and it kills neither: with the lane or the selector idle,
  the registers that the open gate leaves unreset are cleared or written
  again before they are read. From seed 5 that run also misses a register
  without reset in the selector queue count or the accumulator's pending
  selection, which other seeds catch, so one fixed seed catches a missing
  reset on a one- or two-bit register only about half of the time. The datapath unit bench, which compares every
  layer's value with the model, is not registered with the sign-off
  command, so its stronger checks do not count against these mutants.
- The RTL's assertions are disabled only by the domain reset, so from some
  random start states (seeds 2, 4, 10 and 16 of 1 to 16) an assertion in
  `sequencer.sv` (lines 306 and 328) fires at the first edges, before the
  reset synchronizer has asserted the core reset. The committed seed does
  not show it, and gate simulation and mutants run without assertions.
- Gate simulation of the final netlist runs the `resets` test in about 20
  minutes a start, which is the sign-off check's time-out, and two of its
  three random starts timed out in run X20 while other runs shared the
  machine. The configuration doubles every time-out (`patience = 2`). The
  test simulates 421 us, so the testbench's length and not the design sets
  this cost.
- The flow leaves `test_mode` free, so its own timing shows paths from the
  reset pins through the synchronizers' test bypass that no mode has. In
  shift mode the resets take the 40% input share of the shift clock as held
  inputs, and the hold from `rst_core_n` into the core reset synchronizer's
  first stage is repaired twice: on placement estimates in the hold stage
  and on the extracted routed database in the ECO (`eco_shift.tcl`). K1,
  built before the second, missed it by 18.7 ps at SS (run X19).
- Where the ECO inserts cells, it takes every signal wire out and routes
  the design again from its guides, which costs as much as the first
  detailed route (49 min and 25 GB on K1). Routing only the touched nets
  around the standing wires grew the router as a full route does (E2: 24
  GB in four minutes; K1's ECO, 23 GB at 30% of the first pass on 4
  threads). Branch t-eco2 holds the standing nets as special wiring with
  their patches, routes only the touched nets and checks them with the
  router's checker in boxes around them, releasing any held net that a
  marker names and routing again (run E4 on K1: 114 to 124 nets, three
  routes of about 4 minutes each, 7.9 GB, 7, 3 and 0 markers, setup +5.6
  ps and hold +9.9 ps on the final SPEF). The router does not enforce
  corner spacing against a held net, which is why the check is needed.
  Sign-off's routing check has not been run on E4's layout, so `main`
  keeps the full reroute, which took 41 minutes and 24.6 GB on 8 threads
  for K5. The same route on K2's routed database with main's ECO (run K7,
  branch t-eco3) routed 241 to 326 nets in 5 to 13 minutes a try at under
  10 GB, but the router's checker still found 69 markers around the routed
  nets after the third try (K5's full reroute: 1 in the same tiles), and
  hold missed by 1.8 ps at FF, so the branch is not merged.
- Placement P13 met setup to within 4 ps only after setup repair and on
  estimated wires. Timing-driven placement takes about two hours at this
  size, so a netlist change costs a morning before its placed timing is
  known. Setup repair with buffering and cloning did not end a pass (run
  P8).
- ABC maps a wide adder between flops as a ripple chain of MAJ cells
  whatever its delay target: a registered 26-bit sum came out at 1,104 ps
  with the target at 941 ps and at 1 ps. The Gram unit, the covariance
  unit and `carry_save_sum` therefore build their final adders from
  carry-select blocks whose block carries are kept from ABC (commits
  1475b11, 12f3068 and eb88aed).
- Synthesis with the platform's ABC area script (run S11) meets 941 ps on
  ideal clocks but costs 60,000 more cells, and placed no better than S10
  before repair (-512 ps WNS, -225,269 ps TNS), so the flow keeps ABC's
  Liberty script.
- The carry-save rewrite was compared with the previous modules by random
  simulation of every output and rewritten register over 200,000 cycles,
  with a tool that is not in the repository. The bench and the unit bench
  pass on it; no formal proof was run.
- The tree stage now moves an unsplit clock gate to the centre of its
  registers, but legalization leaves a few just over the ECO's 10 um rule
  (6 of 833 at 10.2 to 12.6 um on trial K8a, 2 of 833 on K8c, 8 of 829 at
  10.2 to 23.0 um on release build K9), and the ECO moves them again. Where the ECO changes any net it routes the whole
  design again (51 min and 24.6 GB on K8a); the route of the touched nets
  alone (run K7) is not merged.
- Release 1.0's flow chose the register that the port delays count from
  when it read the constraints, before the SPEF, so that its ECO read the
  ports' hold at FF up to 22 ps better than a session of FF alone, which is
  how sign-off reads it (record K8, section 7). K5's hold is +3.8 ps in
  sign-off and +2.0 ps (func) and +0.8 ps (shift) from input ports in
  `make check-timing`. The ECO now reads the SPEF first; the hold and
  global-route stages still read the constraints before their estimates,
  so their port hold repair counts from a register chosen on unloaded
  wires, and only the ECO corrects it.
- The clock skew ECO slows the drivers of early clock groups by one
  threshold, and it cannot lower the latest sink. Release 1.0's tree met
  the skew limit at SS only after 36 swaps on K5 (77.2 ps). The tree of
  release 1.0.1 needs none on K9 (43.3 ps), but the margin comes from the
  tree stage alone: its largest remaining terms at SS are the clock gates
  and the delay cells of the early leaves (32.8 and 38.3 ps of stage
  spread) and the level-4 stage (19.3 ps), and a build whose routed top
  is as slow as K6's or K8a's (36 to 38 ps of level-4 spread) would need
  the ECO again (record K8, record K9).
- `make fourstate`'s run of the front-end elaboration prints 17 failures
  of 10 RTL assertions (sequencer, estimate buffer, accumulator, selector
  and top) at the first two clock edges, 3.3 and 4.2 ns, before the reset
  synchronizers assert (runs X26, X28, X31 and X35): the
  elaboration turns processes into multiplexers, so an unknown select gives
  an unknown assertion condition. The check judges only the control
  outputs, so these messages neither fail it nor are counted.
- The report hop's setup on the views is +46.9 ps at SS on K9 (run V5)
  against +176.3 ps on K5 (V4). Its worst path is the ready wire, from
  `rpt_in_ready` of the upper instance to `rpt_out_ready` of the lower
  one. On both layouts it is the worst path, but the clock-to-output arc of
  `rpt_in_ready` grew from 190.8 ps to 335.5 ps at SS: the report link's
  `in_ready` register sits 271 um north of its south-edge pin on K9 (196 um
  on K5), and the output reaches the pin through a placement buffer and a
  long-wire buffer. The link's control takes both `rpt_in_valid` from the
  south edge and `rpt_out_ready` from the north, so one of them crosses the
  die. Left free, placement put the link at the south edge on K10, and
  `rpt_out_ready` into `out_data` missed setup by 14.2 ps (record K10). The
  flow now holds the link below the north SRAM band during global
  placement (K11), which keeps K9's arrangement with the crossing on the
  `rpt_in` side. On K11b the hop reads +91.3 ps at SS on the views (run
  V7) and +94.2 ps in flat timing (run X28), with the worst path of the
  views still ending at the lower instance's `rpt_out_ready`. On K13 the
  same placement read -32.3 ps (run V8), because one 100 um segment of the
  crossing wire took 25.9 fF against K11b's 10.7 fF; the slew stage now
  swaps the port paths to faster thresholds until the block's two port
  slacks sum to 210 ps, which gave +58.7 ps on K13b (run V9) and +53.7 ps
  on K13d (run V10), 4.6 ps under the sum less 153 ps. On K17 the port
  slacks sum to 304.4 ps and the hop reads +151.1 ps (run V11). The aim
  rests on the sum less 153 ps that these layouts showed, not on a timing
  of the hop inside the flow. Other port registers have no such bound.
- The worst clock pin slew at TT on K17 is 48.0 ps against the sign-off
  limit of 60 ps (`u_covariance_unit/partial[0][31]`, run X35; K13d: 50.9
  ps, K11b: 54.8 ps, K9: 58.8 ps). K13 and K13b, whose trees drove these registers from a BUFx4f
  delay buffer, read 68.4 ps with 85 pins over the limit (runs X29 and
  X30). The tree stage has no aim below the limit, and its estimates read
  6.1 ps under the routed slew at the worst pin of K13d (44.8 ps).
- K5's stages ran partly by hand with the committed stage scripts: K2's
  stages through detailed routing (through the hold stage on 4 threads,
  routing on 8), then the ECO's steps by hand on 8 threads at commits
  6efb3fd and 7828393, and the final and stream stages by `make THREADS=8`.
  `make` finds every stage's content stamp equal at the release commit, so
  it rebuilt nothing for runs X23 and X25. A build from an empty folder (run
  K6) first stopped in the ECO: synthesis gave the same
  netlist with its internal numbers in another order, the layout routed
  cleanly but with setup -3.6 ps and hold -22.2 ps on the ECO's extraction,
  and the ECO stopped in `repair_design` (RSZ-0074), which runs only where
  slew misses remain after the threshold swaps and which K2 never needed.
  After release 1.0 the slew repair estimates by placement (commit
  6bcb16d), since the global routes that it read back from the routed
  database reached 1 of the 21 loads of a scan enable net. K6's ECO then
  ran to its end (one slew buffer, 226 hold buffers, 350 rerouted nets),
  but the final layout is not closed: its latest clk_core sinks arrive at
  378.8 ps at SS against the 350 ps limit, and the skew ECO left 86.7 ps
  against 80 ps (record K6). Release 1.0.1's build K9 ran from an empty
  folder at commit 77aa69c and is signed off by run X26.
- The flow's slew repair did not see a tie cell's wire: a tie cell has no
  timing arc, and on K11 one tie-low cell fed 40 loads from 150 um away,
  which sign-off read at 331.8 ps of slew at FF (run X27). The ECO now
  gives loads more than 30 um from their tie cell a copy of it, but only
  after routing, so such a net costs the ECO a reroute. The slew stage
  after the ECO mends misses by threshold swaps only, which keep the
  wires: on K13d it swapped the driver of
  `u_covariance_unit/place10290/A` (313.9 ps at SS). On K17 no pin was
  above 310 ps, and the worst slew is 293.5 ps at SS (run X35). The ECO's `ECO tie` log line counts
  the tie cell's own output among the net's loads.
- Commit e91fc25 writes the back end's z mantissa and exponent step of
  each half by a constant index, where dc48a89 chose the half by a
  variable. The old and new writes differ only when `stage[23]` and
  `stage[24]` are set together, which the lane's issue of one hypothesis
  every four cycles excludes, so the equivalence check against dc48a89
  leaves those 48 register inputs unproven (run X36). No assertion or proof
  covers that exclusion. The datapath bench gives the same outputs on both
  commits, and sign-off's rtl check of X35 matched every register but left
  27 of the determinant's compare points to 20,000 random cycles.
- The saturation of a scaled entry at 2^19 - 1 (specification, sections 3.6
  and 3.7) changes no MI on any input tried: an implementation of sections
  3.1 to 3.8 written from the text alone matched the model on 160,000
  hypotheses, and without that saturation it still matched on 57,600. The
  clamp only lowers a largest diagonal rounded up to 2^19 by one LSB, so
  neither the unit bench nor the testbench would see it removed.
- The periphery bench's `--planted` mode, which `make ci` does not run,
  no longer passes on an untouched checkout: two of its planted bugs
  ('est_ready gated by the reset', 'wrong SUBBAND reset value') no longer
  apply to the RTL, and 'est_ready ignores full banks' is not caught.
- The periphery bench's random status check skips about 173 ns after each
  reset and its ring resets last 3 to 8 cycles, so only the directed check
  sees counts held through a long ring reset, and only at five of its
  eight reset times. Its first ring reset lasts two `clk_ring` edges, one
  below the specified minimum.
- The Liberty views keep the SRAM's timing checks at their library values,
  since `write_timing_model` drops the SDC's check derate. No port arc is
  known to end at an SRAM pin, and the views' arc check would show one
  that read more than 5 ps off.
