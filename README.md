# cheonan-css

cheonan-css is the DisplayPort 128b/132b compressed-stream splitter of a DP-to-dual-DSI bridge.
It receives four UHBR13.5 lanes that carry one DSC-compressed stream, locks and deskews them,
corrects each lane's RS(254,250) frames, removes the multi-transfer packet framing and the stream
packets, and splits every picture line between two DSI links: the left slices on link A and the
right slices on link B, each line as one compressed-pixel long packet with a new header, ECC and
CRC-16. It is one flat block, `cheonan_css`, implemented in ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/place2.png" width="320" alt="placed design, run place2">

The picture is the placed design of run place2: lanes enter on the west, the deskew buffers
stand in a column beside them, the codeword buffers sit on the north and south edges, the chunk
buffers east of centre and the link FIFOs on the east edge.

## Targets and results

The design is **not signed off**. It has reached detailed placement, and a first clock tree
trial reached global routing with no overflow (runs/cts_trial.rst), with the hooks in `flow/`
not yet part of the default flow. Detailed routing, GDS and the whole sign-off run are open. Functional figures are from `signoff run
signoff/cheonan_css.toml --only lock,design,bench,coverage,mutants` on commit 2d237d0;
physical figures are from run place2 (runs/place2.rst) on the sources of commit c2882fe.

| target | limit | measured | run |
|---|---|---|---|
| compressed payload delivered, both links | at least 27.5 Gbit/s | 28.27 Gbit/s | bench, workload |
| bench runs (9 top level, 4 decoder unit) | all pass | all pass | bench |
| decoder latency (requirement 10) | at most 9 clk_h cycles | 8 | decoder unit bench assertion |
| mutants, all modules | 26 of 30 | 26 of 30 (86.7%) | mutants |
| mutants, control logic | 14 of 20 | 16 of 20 (80%) | mutants |
| line and branch coverage | 90% | 99.4% lines, 97.5% branches | coverage |
| setup slack at placement, clk_ln (SS, 5% OCV, uncertainty) | at least -44 ps | +138 ps | place2 |
| setup slack at placement, clk_h | at least -89 ps | +56 ps | place2 |
| setup slack at placement, clk_q | at least -178 ps | +203 ps | place2 |
| core outline | near-square, 1.25:1 | 174.5 x 139.3 um (1.253:1) | place2 |
| starting utilization | 56% | 56% at floorplan, 58.3% placed | place2 |
| SLVT share | at most 25% of cells | 0.9% | place2 |
| placed instances | about 50,000 (plan) | 72,763 | place2 |
| insertion delay at SS, clk_ln / clk_h / clk_q | 350 / 420 / 420 ps | 354 / 464 / 468 ps (missed) | cts_trial |
| skew within each domain at SS | 80 ps | 16 to 40 ps, 80 with the SRAM clock pins | cts_trial |
| skew between clk_ln and the divided clocks at SS | 80 ps | 98 to 123 ps (missed) | cts_trial |
| setup and hold at SS and FF with extracted parasitics | no violation | not routed yet | |
| static IR drop | 3% per rail | not run yet | |

The planned size of about 50,000 instances is corrected to about 80,000 after the first
synthesis (runs/synth_count.rst): `RS_PAR` stays at 3, the lowest setting, and nothing is
padded or cut.

## Open items

- Clock tree synthesis, global and detailed routing, GDS, and the whole sign-off run in both
  modes, with the clock, crossing-skew, divider-phase, scan-shift, four-state, SLVT and
  utilization scripts that go with them.
- The sign-off `sdc` check in the early run is open where the locked limits give the scan ports,
  and every port in shift mode, no budget. The specification gives them 40% of their clock's
  period, and `signoff/pending` lists the items.
- Synthesis merges the clock generator's divider copies with the divider registers, since they
  are equal, so the data paths that the copies were to start on the clk_ln tree start on the
  divider instead. This has to be settled before the clock tree.
- In the clock tree trial the divided clocks exceed 420 ps by about 45 ps, through the path from
  the root mux over the divider and the bypass mux to their trunk, so the clk_ln balancing window
  of the specification (clk_h insertion less 80 ps, up to 350 ps) is empty and the crossings from
  clk_ln are up to 123 ps apart. Hold repair stopped at -112 ps (RSZ-0064), and the worst hold
  paths start at scan inputs budgeted against clk_ln but entering clk_h flops.
- Shift-mode hold is not repaired yet, since the flow runs on the functional constraints.
- The parser can drop a parser word when several picture starts or discards fall within a few
  words of each other at full rate. The drop is counted as an MTP framing loss and the parser
  restarts as after a resynchronization. No bench case reaches it.
- Surviving mutants that no test catches yet (the bars are met): the gearbox's block-error tag
  registers, a tag that no later unit reads; a stuck bit on a link B FIFO pointer synchronizer and
  on its reset handshake; a decoder beat counter whose mutant gives the same values in another
  order; one slot of the parser's final view; and the lost-line increment on link B's discard
  path.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review table, verification plan |
| `rtl/` | SystemVerilog, one module per file; `cheonan_pkg.sv` holds `RS_PAR` |
| `tb/` | top-level testbench, decoder unit bench, models of the four SRAM macros |
| `model/` | Python reference model of the receive path and the generator of the bench cases |
| `tests/` | bench cases (`tests/cases/`, written by `model/make_cases.py`) and the floorplan check |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | ORFS configuration and hooks: floorplan, macros, pins, power grid, scan, reports |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | runs table (`runs.csv`) and run records |

## Tools and commands

The project needs the machine's `signoff` command, which is the project's sign-off, and
OpenROAD-flow-scripts with its ASAP7 platform in `/opt/orfs/flow`, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

The test command is `make ci` (called by `.ci/run`). It runs `signoff run
signoff/cheonan_css.toml --only lock,design,bench,coverage,mutants`, the four-state and
divider-phase simulations with their failing cases, the flow through global placement,
`signoff run --early` on the placed database, and the floorplan and scan check, also on a
damaged database that it must reject.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `gplace`, `place` | the flow to each stage, in `build/flow` |
| `make tree`, `cts` | clock tree built and balanced at SS, then repaired at SS, FF and SS |
| `make route` | global route, repair at global-route parasitics one corner a session, detailed route |
| `make eco` | cells that a script placed take their row's orientation, and their nets are routed again |
| `make final` | fill, final report and GDS (`6_final.odb`, `6_final.gds`) |
| `make signoff` | `make final`, the project's own checks, their failing cases and the whole sign-off |
| `make own-checks`, `own-checks-bad` | the own checks alone, on the final layout |
| `make timing` | worst setup slack per clock of the placed design, into `runs/` |
| `make bumps` | the bump sites of the sign-off configuration's `[power]` sources |
| `python3 model/make_cases.py` | regenerates the bench cases (`--check` compares them) |
| `signoff run signoff/cheonan_css.toml` | the whole sign-off |

A stage of the flow runs again only when the content of its inputs or of the stage before it
has changed (`flow/stage.py` keeps a digest of each in `build/flow/stamps`).

| own check | what it measures | limit |
|---|---|---|
| `check-clock` | insertion delay, skew within each domain and at every crossing among clk_ln, clk_h and clk_q, SS and FF, func and shift; writes the inter-domain skew report | 350 / 420 / 420 ps, 80 ps |
| `check-scan` | shifts a pattern through each of the 16 chains of the final netlist | every chain returns it |
| `check-util` | SLVT share and utilization of the final database, die outline | SLVT at most 25% |
| `check-fourstate` | no control output unknown after reset (Icarus, RTL) | none unknown |
| `check-divider` | clk_h and clk_q rise with clk_ln after reset and after return from shift | every case |

Each has a `-bad` twin that passes only when the check fails on a damaged input.
