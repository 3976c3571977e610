# Oldcastle-PMI

Oldcastle-PMI (`pmi`) is the Type I precoder and rank search engine of a 5G
handset modem. For one downlink component carrier it forms the port covariance
of every 4-Rx by 4-port channel estimate, evaluates each allowed precoder of
ranks 1 to 4 from the 3GPP four-port single-panel codebook with an MMSE
receiver, sums the mutual information per subband and over the band, and sends
a 64-bit report on a chain through the four stacked instances of the modem.
It is hardened in ASAP7 as one flat block with ten 256x128 SRAMs at 1.0625 GHz
(941 ps at SS, 0.63 V, 100 C).

![placed layout, run P2](runs/layout.png)

The picture shows run P2: SRAMs in grey, the lane in red, the covariance unit
in orange, the accumulator in green, the estimate buffer in blue.

## Status

The design is **not signed off**. The RTL passes its testbench and the
mutation check in `signoff run --only lock,design,bench,mutants`; the layout
has reached placement only, and the early sign-off of the placed database is
open only on the four sdc items that the locked port budgets leave without a
limit. The lane is about four times the planned size and misses the 941 ps
period by more than a pipeline stage, so the trial netlist's timing target
and the cell estimate are open. No clock tree, routing, GDS or full sign-off
run has been made. The figures come from commit 84b8cf9 and earlier, as each
row says.
The table below gives each target with the run that measured it; targets
without a figure are not yet measured.

| Target                                   | Limit                     | Measured                         | Run  |
|------------------------------------------|---------------------------|----------------------------------|------|
| Core clock at SS, 5% OCV, 28 ps setup    | 941 ps                    | WNS -1,151 ps after placement    | P2   |
| Throughput, report interval x lanes      | at most 70,144 cycles     | 54,265 (LANES = 1)               | bench at 84b8cf9 |
| Cells                                    | about 50,000 (limit 100,000) | 202,818 synthesized              | S4, P2 |
| Utilization and outline                  | 53%, 2:1                  | 49.1%, 206.28 x 410.40 um        | P2   |
| Floorplan and scan rules                 | see `flow/check_floorplan.tcl` | all pass, 16 chains, 16,594 scan flops | P2 |
| Estimate port budget                     | 612 ps in and out         | reset to `est_ready` misses by 282 ps (flow constraints) | P1 |
| Report chain and ring budgets            | 376 ps, 2.0 ns            | met after placement              | P1   |
| Clock insertion delay and skew           | 350 ps, 80 ps             | not measured (no clock tree yet) | n/a  |
| SLVT share                               | at most 25%               | not measured                     | n/a  |
| Static IR drop                           | 2% per rail               | not measured                     | n/a  |
| Liberty, stack timing, GDS, DRC, LVS     | sign-off                  | not run                          | n/a  |

Figures come from the runs listed in `runs/runs.rst` and the testbench of
`signoff run --only lock,design,bench`. The open items with their figures
are in `signoff/pending`.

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
| `make final`, `make gds`| final database, DEF, netlist and SPEF; KLayout stream           |
| `make early`            | `signoff run --early` on the placed database                    |
| `make check-floorplan`  | floorplan and scan rules (placed database unless `CHECK_FLOORPLAN_DB` names another) |
| `make check-design`     | SLVT share, utilization, aspect and middle-band density         |
| `make check-clock`      | insertion delay and skew at SS, TT and FF, SRAM clock against its address registers |
| `make stack-timing`     | flat timing of two abutted instances at SS and FF in both modes |
| `make scan-sim`         | flush and pattern through all 16 scan chains of the final netlist |
| `make fourstate`        | four-state Icarus simulation: no control output unknown after reset |
| `make picture`          | the routed layout picture, `runs/layout.png`                    |
| `make cases`            | regenerate `tests/cases` from the model                         |

Build results go to `build/`, which is never committed. Each stage writes
its own database and reruns only when the content of its inputs changes.

## Known weaknesses

- Two mutants of the lane survive the testbench without a proof that they
  change nothing: an inverted bit of a Gram register (`lane_gram.sv`, line
  367) and an inverted bit of a determinant partial sum (`lane_determinant.sv`,
  line 266), which changes D by one LSB about once in 32 rank-4 hypotheses.
- The lane keeps the minors and the determinant at Q.30 precision, which
  sets its size. Rounding the first-level products to 18 bits was modelled and
  gave errors of up to 26 LSB on correlated channels, so a smaller lane needs
  another algorithm, such as an LDL factorization in the log domain.
- The `func` and `shift` SDCs give the scan ports and the functional ports a
  40% budget in the mode where the locked limits give none
  (`signoff/pending`).
