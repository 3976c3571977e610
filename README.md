# Oldcastle-PMI

Oldcastle-PMI (`pmi`) is the Type I precoder and rank search engine of a 5G
handset modem. For one downlink component carrier it forms the port covariance
of every 4-Rx by 4-port channel estimate, evaluates each allowed precoder of
ranks 1 to 4 from the 3GPP four-port single-panel codebook with an MMSE
receiver, sums the mutual information per subband and over the band, and sends
a 64-bit report on a chain through the four stacked instances of the modem.
It is hardened in ASAP7 as one flat block with ten 256x128 SRAMs at 1.0625 GHz
(941 ps at SS, 0.63 V, 100 C).

![routed layout, run K9](runs/layout.png)

The picture shows the routed stream of run K9, the release 1.0.1 build
from an empty folder at commit 77aa69c (`make picture`), with the SRAM
bands at the south and north edges and the logic in the middle band.

## Status

Release 1.0 (tag `v1.0`) is **not a full sign-off** by the specification's
definition. Its layout K5 was built partly by hand, from K2's routed
database through stages run one by one, and no layout built by `make` from
an empty folder is signed off yet: the one such build, K6, misses the clock
limits at SS (record K6). Release 1.0.1 is to close this. Run X25, `make
signoff BUILD=build/k5` at commit 1a18dcf, ended in SIGNOFF PASS on the
closure layout K5: 27 checks passed and 7 had nothing to judge (lock,
frozen, antenna, rebuilt, levels, faults, record), with no pending list.
Every own check that `make signoff` runs after the sign-off command passed
in the same run. Setup is +15.5 ps at func SS, hold +3.8 ps at FF, no clock
pin is over 60 ps at TT (worst 54.7 ps), and bench, gate simulation,
equivalence, rtl, crossings, routing, DRC, LVS, electrical, IR drop and sdc
pass. `runs/signoff.csv` holds X25's figures, written by its `--record`.
The release notes give what stays open (Oldcastle-PMI Release Notes,
section 2.3). Since the tag, the ECO stage's slew repair estimates by
placement (commit 6bcb16d). K2 had no slew miss for it to repair, so K5's
ECO took the same path, but the stage's content stamp has changed, and
`make` at a later commit runs K5's ECO stage again.

Release 1.0.1 is **not signed off yet**. Its release build, run K9, ran
`make gds` in a fresh clone of commit 77aa69c with `build/` a link to an
empty folder, in 4 h 38 min with no step by hand (record K9); `make
signoff` on the same folder is still to run, and until it ends in SIGNOFF
PASS with every own check passing, no layout built by `make` from an
empty folder is signed off. On K9's own figures: synthesis gave the
netlist of run S18 (one checksum from the same inputs), clk_core reads
279.3 to 318.2 ps with a skew of 38.9 ps at SS on the tree stage's
estimates and 271.4 to 315.2 ps with a skew of 43.8 ps on the routed
extraction before the ECO, within the aims of 330 ps and 70 ps at SS, TT
and FF; the ECO moved 8 clock gates, added 4 hold buffers and swapped no
clock driver; on the final extraction setup is +19.3 ps at func SS and
hold at least +9.3 ps in both modes at every corner (the scripts of `make
check-timing` and `make check-clock`, run in the build's session). `make
views` and `make views-stack` passed on K9 (run V5: every port arc within
3.0 ps; the stack meets setup and hold at SS and FF in both modes). The
flow changes were first tried on K6's placed database (record K8).

K5 is K2's routed database (the RTL of commit c364a67, synthesis S17,
170,545 cells, on the frozen outline) taken through the ECO stage of commit
7828393 and the final and stream stages (record K5). The ECO moved the 41
clock gates that sat more than 10 um from their registers, 40 of them the
accumulator's sum gates, copied one selector gate of 32 registers, inserted
20 hold buffers and routed the design again with no violation. On the
rerouted and extracted database it slowed 36 early clock drivers by one
threshold, which took clk_core's skew at SS from 87.4 to 77.2 ps, and gave
six accumulator registers the RVT threshold for three scan hops that the
reroute had left short of hold. The table below gives each target with the
run that measured it.

| Target                                   | Limit                     | Measured                         | Run  |
|------------------------------------------|---------------------------|----------------------------------|------|
| Core clock at SS, 5% OCV, 28 ps setup    | 941 ps                    | +15.5 ps, no failing endpoint; shift mode +754.3 ps | X25 |
| Hold, every mode and corner              | 0 ps                      | +3.8 ps at FF in both modes (`u_accumulator/g_sum[82].sum[12]` to the scan input of `g_sum[88].sum[14]`); +18.6 ps at SS, +13.5 ps at TT | X25 |
| Throughput, report interval x lanes      | at most 70,144 cycles     | 54,265 (LANES = 1)               | bench, X25 |
| Chain and ring hops                      | chain at most 3 clk_core cycles, ring exactly 3 clk_ring cycles | chain 2 cycles on 300 reports, ring 3 cycles on 317 frames (RTL) | `make hops` |
| Running-sum update                       | one cycle (a lane adds into one sum on consecutive cycles) | 2,456 back-to-back adds of 4,520 all in the flushed sums (RTL); accumulator alone, adds 1 to 4 cycles apart all in the sums | `make hops` |
| Cells (sign-off count, buffers and ties aside) | at most 340,000     | 159,339 of 170,535 synthesized | X25  |
| Utilization and outline                  | 53% +- 2, aspect 1.98 to 2.02, die at most 75,000 um2 | 52.78%, die 194.13 x 386.10 um (74,954 um2), aspect 1.9889 | K5 |
| SLVT share                               | at most 25%               | 0.86% by count, 1.71% by area (clock trees and gates are SLVT) | K5 |
| Middle band density                      | below 60%                 | 43.97%                           | K5   |
| Clock insertion delay and skew, clk_core | 350 ps, 80 ps at SS, TT, FF | 264 to 341 ps, skew 77.2 ps at SS; 207 to 281 ps, skew 73.7 ps at TT; 178 to 251 ps, skew 72.8 ps at FF | K5 |
| Clock insertion delay and skew, clk_ring | 350 ps, 80 ps             | 188 to 208 ps at SS, 152 to 168 ps at TT, 133 to 148 ps at FF | K5 |
| Clock pin slew, port registers           | 60 ps at TT (sign-off)    | none over 60 ps at TT in either mode, worst 54.7 ps at `u_accumulator/g_sum[38].sum[0]` (X21 on K2: 57 pins, worst 68.8 ps); port registers near their mean pass | X25 |
| Scan chains                              | 16, shift by simulation   | 16 chains, 19,286 flops, all shift (`make scan-sim`) | K5 |
| Detailed routing                         | no violation              | 0 (ECO reroute); sign-off: 0 opens, shorts or rule violations on 178,095 nets | K5; X25 |
| DRC, LVS                                 | sign-off                  | pass, pass                       | X25  |
| Static IR drop                           | at most 2% per rail       | 0.78% VDD, 0.75% VSS, fed at the 54 M7 pin shapes of each rail | X25  |
| Power on the workload                    | reported                  | 121 mW at TT with the ten SRAMs at 3 mW each; cell leakage 1.57 mW at TT | X25 |
| Electrical (slew, capacitance)           | sign-off                  | pass: slew and capacitance within Liberty's and the SDC's limits in both modes at every corner | X25 |

Figures come from the runs listed in `runs/runs.rst` (records in `runs/`)
and from `make bench` and `make hops`.

### Own checks

Each of these is a project script, seen to fail once on a bad input. The
sign-off command makes none of them. The figures are from the K5 final
database and its SPEF, with each check run by `make signoff BUILD=build/k5`
after the sign-off command in run X25, at commit 1a18dcf.

| Check                  | Result                                                         |
|------------------------|----------------------------------------------------------------|
| `make check-design`    | pass: utilization 52.78%, SLVT 0.86% by count (1.71% by area), aspect 1.9889, middle band 43.97%; fails on the F4 layout of the old outline (utilization 46.91% outside 51% to 55%) |
| `make check-clock`     | pass: clk_core 263.9 to 341.0 ps, skew 77.2 ps at SS; 207.2 to 280.9 ps, skew 73.7 ps at TT; 178.1 to 250.9 ps, skew 72.8 ps at FF; clk_ring 187.7 to 207.8 ps at SS (skew 20.1 ps), 151.6 to 168.2 ps at TT, 133.0 to 148.2 ps at FF. K2, before the clock ECO, missed the skew limit at SS with 86.7 ps |
| `make check-clock-aim` | the target not yet run on a release build; its script on release build K9 (record K9): 279.3 to 318.2 ps, skew 38.9 ps at SS on the tree stage's estimates and 271.4 to 315.2 ps, skew 43.8 ps routed before the ECO, within the aims at SS, TT and FF. On K8c's routed extraction before the ECO (record K8): clk_core 279.4 to 325.7 ps, skew 46.3 ps at SS, and 228.3 to 264.4 ps, skew 36.1 ps at TT, within 330 ps and 70 ps; fails on K8a (358.9 ps, skew 95.6 ps at SS) and on K6 (379.5 ps, 95.3 ps) |
| `make check-timing`    | the target not yet run on a release build; its script on release build K9's final extraction (record K9): setup +19.3 ps at func SS, hold at least +9.3 ps in both modes at every corner. On K8a's final extraction: hold at least +8.5 ps in both modes at every corner, setup +10.8 ps at func SS; fails on K5 with +2.0 ps (func FF, from `scan_in[2]`) and +0.8 ps (shift FF, from `rpt_out_ready`) |
| `make check-floorplan` | pass on the final database: 16 chains, 19,286 scan flops       |
| `make scan-sim`        | pass on the final netlist: 16 chains, 19,286 flops, 8,640 shifts of flush and pattern, no wrong or unknown bit |
| `make stack-timing`    | pass with the final SPEF: report hop setup +178.3 ps at SS and hold +52.2 ps at FF; ring hop +4,507.1 and +115.3 ps; the 16 scan hops +9,501.8 and +63.3 ps. Each joined net carries only the driving instance's wire (F1: report hop setup -107.6 ps) |
| `make views`           | pass on release build K9 (run V5): abstract, pin rules, and every port arc of the 12 Liberty views within 3.0 ps of the block's own timing (limit 5 ps). Pass on K5 (run V4): abstract, pin rules, and every port arc of the 12 Liberty views within 2.4 ps of the block's own timing (limit 5 ps); fails on an abstract without its M7 obstruction, on a moved pin (run V1), and on a view SDC that holds `set_driving_cell` (V2) |
| `make views-stack`     | pass on release build K9 (run V5): report hop setup +46.9 ps at SS and hold +140.3 ps at FF, ring hop +4,515.2 and +125.5 ps, 16 scan hops +9,471.1 and +87.9 ps. Pass on K5 (run V4): report hop setup +176.3 ps at SS and hold +102.5 ps at FF, ring hop +4,510.3 and +117.7 ps, 16 scan hops +9,501.6 and +65.3 ps; fails at -69.9 ps on a copy of the FF early view with one input's hold raised by 200 ps (V2) |
| `make fourstate`       | pass on the RTL as written and on the front-end elaboration: 2,003 core and 379 ring samples, none unknown, each output checked from the edge that the interface specification (section 9) gives after the reset falls; fails with 2,001 unknown samples on a copy whose `ready_port_q` has no reset |
| `make equivalence`     | pass with `GOLD_REV=3fb6003`, the RTL before the rewrite for Icarus: 4,314 ports and cut points, 94,071 signals proven (not rerun for K5; the RTL has not changed since) |
| `make hops`            | pass on the RTL as written: chain hop 2 cycles (300 reports), ring hop 3 cycles (317 frames), 43 reads in the cycle after their write return the new value, every sum of SRAMs 8 and 9 equal to the sum of the lane results; fails with the ring output registered once more (4 cycles), the report output registered twice more (4 cycles), the sum bypass removed, or the sums written a cycle late (accumulator bench only) |

### Hand-off views

`make views` writes the stream, abstract, netlist, SPEF, pin table, the SDC
of each mode and a late and early Liberty model for each mode and corner
from the final database, each model in a session with one corner loaded
and from an SDC without its driving cell. `make views-stack` times two
abutted instances on them. Run V4 wrote and checked them on the K5 layout
with `make views BUILD=build/k5 VIEWS_JOBS=3` and `make views-stack
BUILD=build/k5` (record K5). Oldcastle-PMI
Integration gives the pins, budgets, insertion delays and hop slacks that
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

Build results go to `build/`, which is never committed. Each stage writes
its own database and reruns only when the content of its inputs changes.

## Known weaknesses

- Mutants that survive the testbench without a proof (draw of run M3, on
  commit b47d971, 28 of 30 and 15 of 20 caught): a bit of a Gram output
  register inverted (`lane_gram.sv`, line 814), a select copy of the Gram
  loading inverted (`lane_gram.sv`, line 238), the settle count of the
  status transfer skipped (`status_crossing.sv`, line 36), the selector's
  wide compare stuck at 1 (`selector.sv`, line 119), and the reset term of
  the lane and selector clock-gate enables stuck at 0 (`pmi.sv` line 227,
  `selector.sv` line 53). The inverted Gram register flips its bit on every
  cycle that it is not loaded, and it is read an even number of cycles
  after each load, so it reads correctly. The mutated load select still
  loads its register in the one cycle that is read. The extra wide
  compares only meet sums that never exceed the best allowed one, because
  every flush clears the sums of the hypotheses that the mask leaves out.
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
  command, so its stronger checks do not count against these mutants. The
  `rounding` case targets ties in the real part of the determinant's
  quadratic form only.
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
- The lane keeps the minors and the determinant at Q.30 precision, which
  sets its size. Rounding the first-level products to 18 bits was modelled and
  gave errors of up to 26 LSB on correlated channels, so a smaller lane needs
  another algorithm, such as an LDL factorization in the log domain.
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
- The determinant's carry-save registers and operand copies (commit
  db3fc7f) raised the testbench's run time from under 40 s to 64 s in all
  (run X14), above the 20 s that the requirements ask for, which also slows
  the mutant and gate-simulation checks.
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
  (6 of 833 at 10.2 to 12.6 um on trial K8a, 2 of 833 on K8c), and the ECO
  moves them again. Where the ECO changes any net it routes the whole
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
  threshold (36 swaps on K5, 19 of them clock gates from SLVT to LVT). It
  meets the skew limit of 80 ps at SS on K5 (77.2 ps), but with 2.8 ps to
  spare, and it cannot lower the latest sink. The routed top of the tree
  is the largest term of clk_core's skew and latency: on K6 and K8a the
  level-4 stage alone spreads the routed sinks by 36 to 38 ps at SS, and
  neither trial meets 350 ps and 80 ps at SS after the ECO (record K8).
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
  against 80 ps (record K6). No layout built from an empty folder is signed
  off yet.
