# Oldcastle-PMI

Oldcastle-PMI (`pmi`) is the Type I precoder and rank search engine of a 5G
handset modem. For one downlink component carrier it forms the port covariance
of every 4-Rx by 4-port channel estimate, evaluates each allowed precoder of
ranks 1 to 4 from the 3GPP four-port single-panel codebook with an MMSE
receiver, sums the mutual information per subband and over the band, and sends
a 64-bit report on a chain through the four stacked instances of the modem.
It is hardened in ASAP7 as one flat block with ten 256x128 SRAMs at 1.0625 GHz
(941 ps at SS, 0.63 V, 100 C).

![routed layout, run K1](runs/layout.png)

The picture shows the routed stream of run K1 (layout stages of commit
541a0de, ECO of commit 9c7ce54), with the SRAM bands at the south and
north edges and the logic in the middle band.

## Status

The design is **not signed off**. The RTL was frozen at commit 7fef8c4 and
the outline set from the routed cell area of run F4 (section RTL freeze
below). Run K1 is the first layout on that outline: the RTL of commit
3fb6003 (the estimate word registers off `est_valid`), synthesized as S16
(170,970 cells), placed as P16 at -6 ps, and taken through the flow's own
clock trees, hold repair in both modes, repair on the global routes and
detailed routing with no violation. Its figures are in the table below
and in the run table, and record K1 tells its story. Sign-off was not
run on the K1 layout.

The earlier layouts are summarized here. Run F1 took commit 84cc827
through every stage, and sign-off runs X2, X7 and X11 on it and its ECO
(E1) passed every check but size, rtl, slack, clocks, electrical and four
port-budget rows. The lane's arithmetic was then rebuilt and placed setup
went from -1,057 ps to -3 ps (P15, record P13). Run F4 copied every clock
gate down to groups of 32 registers at the leaves of one tree (record F4);
its routed layout signed off setup at -49.3 ps on 34 endpoints (X15), with
hold, slew and clock-pin slew misses, and passed routing, LVS and DRC (X16).
Size and the port budgets of sdc now pass with the locked limits of the
freeze; rtl, slack, clocks and electrical stand in `signoff/pending`.

The table below gives each target with the run that measured it.

| Target                                   | Limit                     | Measured                         | Run  |
|------------------------------------------|---------------------------|----------------------------------|------|
| Core clock at SS, 5% OCV, 28 ps setup    | 941 ps                    | K1 final, flow extraction: +6.5 ps, no failing endpoint (after the ECO's threshold swaps, hold buffers and reroute); sign-off not run on K1. F4 layout, sign-off: -49.3 ps on 34 endpoints | K1e; X15 |
| Hold                                     | 0 ps                      | K1 final, flow extraction: +9.7 ps at FF; shift-mode reset input +9.4 ps in the flow. F4 layout, sign-off: -2.2 ps func FF, -41.5 ps shift SS on `rst_core_n` | K1e; X15 |
| Throughput, report interval x lanes      | at most 70,144 cycles     | 54,265 (LANES = 1)               | bench, X13 |
| Chain and ring hops                      | chain at most 3 clk_core cycles, ring exactly 3 clk_ring cycles | chain 2 cycles on 300 reports, ring 3 cycles on 317 frames (RTL) | `make hops` |
| Running-sum update                       | one cycle (a lane adds into one sum on consecutive cycles) | 2,456 back-to-back adds of 4,520 all in the flushed sums (RTL); accumulator alone, adds 1 to 4 cycles apart all in the sums | `make hops` |
| Cells (sign-off count, buffers and ties aside) | at most 340,000     | 159,717 of 170,970 synthesized   | size on S16 |
| Utilization and outline                  | 53% +- 2, aspect 1.98 to 2.02, die at most 75,000 um2 | 52.86%, die 194.13 x 386.10 um (74,954 um2), aspect 1.9889 | K1 |
| SLVT share                               | at most 25%               | 0.91% by count, 1.77% by area (clock trees and gates are SLVT) | K1 |
| Middle band density                      | below 60%                 | 43.70%                           | K1   |
| Clock insertion delay and skew, clk_core | 350 ps, 80 ps at SS, TT, FF | K1 routed, extracted: 305 to 374 ps, skew 69 ps at SS (fails by 24 ps); 244 to 309 ps at TT and 212 to 276 ps at FF (pass). After the tree of commit 963c275 on P17: 271 to 330 ps, skew 60 ps at SS | K1; K2a |
| Clock insertion delay and skew, clk_ring | 350 ps, 80 ps             | K1 routed, extracted: 254 to 265 ps at SS, 208 to 217 ps at TT, 184 to 193 ps at FF | K1 |
| Clock pin slew                           | 60 ps at TT (sign-off)    | F4: over 60 ps on 141 pins; gates now split by span as well | X15 |
| Scan chains                              | 16, shift by simulation   | 16 chains, 19,341 flops, all pass (F4) | F4 |
| Detailed routing                         | no violation              | 0 (router, K1 after its ECO reroute); 0 (sign-off routing check, F4 layout) | K1; X16 |
| DRC, LVS                                 | sign-off                  | pass, pass (F4 layout)           | X16  |
| Static IR drop                           | at most 2% per rail       | 0.78% VDD, 0.83% VSS             | X2   |
| Power on the workload                    | reported                  | 125 mW at TT                     | X2   |
| Electrical (slew, capacitance)           | sign-off                  | F4: 35 pins over 0.32 ns (up to 0.489 ns), capacitance passes; the test-enable tree and the repair on the global routes address both causes, not yet judged by sign-off | X15 |

Figures come from the runs listed in `runs/runs.rst` (records in `runs/`)
and from `make bench` and `make hops`.

### Own checks

Each of these is a project script, seen to fail once on a bad input. The
sign-off command makes none of them.

| Check                  | Result                                                         |
|------------------------|----------------------------------------------------------------|
| `make check-design`    | pass on K1 (utilization 52.86%, SLVT 0.91%, aspect 1.9889, middle band 43.70%); fails on the F4 layout of the old outline (utilization 46.91% outside 51% to 55%) |
| `make check-clock`     | fail on K1 with its SPEF: clk_core 305 to 374 ps at SS, over 350 ps below one covariance branch; TT and FF pass; clk_ring passes at every corner. Passes at SS and FF after the tree stage of commit 963c275 (K2a, estimates) |
| `make check-floorplan` | pass on the K1 final database (16 chains, 19,341 scan flops)   |
| `make scan-sim`        | pass on F4: 16 chains, 19,341 flops, flush and 2,048-bit pattern, once the ICGx5 clock gates of the F4 tree had models (F1: 17,479 flops); not run on K1 |
| `make stack-timing`    | pass on K1 (run V2), with the flow's single extraction at SS and FF: report hop setup +292.7 ps at SS and hold +96.6 ps at FF; ring hop +4,287.7 and +190.3 ps; all 16 scan hops +9,457.7 and +88.0 ps. Each joined net carries only the driving instance's wire (F1: report hop setup -107.6 ps) |
| `make views`           | pass on K1 (run V2): abstract, pin rules, and every port arc of the 12 Liberty views within 2.9 ps of the block's own timing (limit 5 ps); fails on an abstract without its M7 obstruction, on a moved pin (run V1), and on a view SDC that holds `set_driving_cell` (V2) |
| `make views-stack`     | pass on K1 (run V2): report hop setup +237.9 ps at SS and hold +130.1 ps at FF, ring hop +4,285.0 and +192.2 ps, 16 scan hops +9,456.2 and +90.1 ps; fails at -69.9 ps on a copy of the FF early view with one input's hold raised by 200 ps |
| `make fourstate`       | pass on the RTL as written and on the front-end elaboration: 2,003 core and 379 ring samples, none unknown, each output checked from the edge that the interface specification (section 9) gives after the reset falls; fails with 2,001 unknown samples on a copy whose `ready_port_q` has no reset |
| `make equivalence`     | pass with `GOLD_REV=3fb6003`, the RTL before the rewrite for Icarus: 4,314 ports and cut points, 94,071 signals proven |
| `make hops`            | pass on the RTL as written: chain hop 2 cycles (300 reports), ring hop 3 cycles (317 frames), 43 reads in the cycle after their write return the new value, every sum of SRAMs 8 and 9 equal to the sum of the lane results; fails with the ring output registered once more (4 cycles), the report output registered twice more (4 cycles), the sum bypass removed, or the sums written a cycle late (accumulator bench only) |

### Hand-off views

`make views` writes the abstract, netlist, SPEF, pin table and a late and
early Liberty model for each mode and corner from the final database, each
model in a session with one corner loaded and from an SDC without its
driving cell. `make views-stack` times two abutted instances on them. Run V2
wrote and checked them on the K1 layout (record V2). Oldcastle-PMI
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
| `doc/`          | specification, interface, plan review table                     |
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
| `make signoff`          | every stage to the stream, then `signoff run signoff/pmi.toml` and every own check below |
| `make check-model`      | model checks                                                    |
| `make bench`            | `signoff run signoff/pmi.toml --only lock,design,bench,mutants,coverage` |
| `make place`            | synthesis, floorplan, power grid, scan and placement            |
| `make cts`              | clock trees, SRAM clock buffers and hold repair                 |
| `make grt`, `make route`| global and detailed routing, filler                             |
| `make eco`              | ECO on the routed database: extraction, threshold swaps for setup, and where slew, capacitance or hold misses remain, buffers and a reroute |
| `make final`, `make gds`| final database, DEF, netlist and SPEF; KLayout stream           |
| `make early`            | `signoff run --early` on the placed database                    |
| `make check-floorplan`  | floorplan and scan rules (placed database unless `CHECK_FLOORPLAN_DB` names another) |
| `make check-design`     | SLVT share, utilization, aspect and middle-band density         |
| `make check-clock`      | insertion delay and skew at SS, TT and FF, SRAM clock against its address registers |
| `make stack-timing`     | flat timing of two abutted instances at SS and FF in both modes |
| `make scan-sim`         | flush and pattern through all 16 scan chains of the final netlist |
| `make fourstate`        | four-state Icarus simulation: no control output unknown after reset |
| `make equivalence`      | formal equivalence of the RTL with `main` (`GOLD_REV` names another revision) |
| `make hops`             | chain and ring hop latency, running sums under back-to-back adds (about one minute, not in `make ci`) |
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
- Gate simulation was run on the netlist of the name-keeping synthesis
  script (outside this repository's runs) with the bench before its
  power-up monitor changes, and failed from one of its three random starts
  with `est_ready` rising again during the core reset at edge 3, as the old
  netlist did. It was not rerun with the current bench.
- The lane keeps the minors and the determinant at Q.30 precision, which
  sets its size. Rounding the first-level products to 18 bits was modelled and
  gave errors of up to 26 LSB on correlated channels, so a smaller lane needs
  another algorithm, such as an LDL factorization in the log domain.
- The lane's single clock gate drives about 10,000 flops, so its tree is
  eight levels deep and the register tree is delayed to match it; the
  insertion delay is twice the limit. The gate needs to be split by region.
- The flow leaves `test_mode` free, so its own timing shows paths from the
  reset pins through the synchronizers' test bypass that no mode has. In
  shift mode the resets now take the 40% input share of the shift clock as
  held inputs (commit b8b0b4b); the layout of run E1 was timed with the
  earlier 941 ps bound, which it missed by 103 ps (run X7).
- The ECO stage takes every signal wire out and routes the design again
  from its guides, so it costs as much as the first detailed route. With
  the untouched wires kept, the router counted every net as a violation and
  ran out of memory (record E1). Its `repair_design` found the slew and
  capacitance misses on the cloned covariance gate's enable but inserted
  nothing, so they are still open (run X7).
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
- The normalizer, covariance and minors changes (S15) pass the unit bench,
  the testbench, coverage and mutants (run M3) and are placed (P15), but
  have not been through the clock tree or routing.
- The clock tree costs about 250 ps of setup before hold repair, and hold
  repair then puts up to six hold buffers on the sum SRAM's write data and
  three on each `est_*` input (run F2). The SRAM clocks hang on the delayed
  register tree, later than the gated accumulator registers that write
  them, and the port registers are balanced to their own mean, not to the
  SDC's reference register.
- Synthesis with the platform's ABC area script (run S11) meets 941 ps on
  ideal clocks but costs 60,000 more cells, and placed no better than S10
  before repair (-512 ps WNS, -225,269 ps TNS), so the flow keeps ABC's
  Liberty script.
- The carry-save rewrite was compared with the previous modules by random
  simulation of every output and rewritten register over 200,000 cycles,
  with a tool that is not in the repository. The bench and the unit bench
  pass on it; no formal proof was run.
- The `func` and `shift` SDCs give the scan ports and the functional ports a
  40% budget in the mode where the locked limits give none
  (`signoff/pending`).
- The four-state bench was written for the earlier reset scheme, in which
  the ready outputs followed the reset input without an edge. It checks from
  the first edge in reset, two and three edges before the synchronized reset
  reaches the output flops, so it fails on a design that meets the reset
  timing of the specification.
