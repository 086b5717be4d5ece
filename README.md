# cheonan-css

cheonan-css is the DisplayPort 128b/132b compressed-stream splitter of a DP-to-dual-DSI bridge.
It receives four UHBR13.5 lanes that carry one DSC-compressed stream, locks and deskews them,
corrects each lane's RS(254,250) frames, removes the multi-transfer packet framing and the stream
packets, and splits every picture line between two DSI links: the left slices on link A and the
right slices on link B, each line as one compressed-pixel long packet with a new header, ECC and
CRC-16. It is one flat block, `cheonan_css`, implemented in ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/signoff1.png" width="360" alt="routed design, run signoff1, M4 to M7">

The picture is the routed design of run signoff1 on M4 to M7 with the M5 to M7 straps: the
codeword buffers sit on the north and south edges west of centre, the deskew buffers in a
column beside the lanes on the west, the chunk buffers east of centre and the link FIFOs on the
east edge, with the link pins beside them.

## Targets and results

The design is **not signed off**. The RTL is frozen at a3f884d (runs/rtl_freeze.rst). Run
signoff1 (runs/signoff1.rst) built it from a clean checkout of 3523e4c through every stage to a
detailed route without violation and a GDS, and the whole `signoff run` in func and shift mode
ended SIGNOFF FAIL with 20 checks passed and eight failed, every failing item listed in
`signoff/pending`. The physical figures below are from that run, the functional ones from its
sign-off run on the same sources.

| target | limit | measured | run |
|---|---|---|---|
| compressed payload delivered, both links | at least 27.5 Gbit/s | 28.27 Gbit/s | signoff1, bench |
| bench runs (9 top level, 4 decoder unit) | all pass | all pass; gatesim 18 of 18 | signoff1 |
| decoder latency (requirement 10) | at most 9 clk_h cycles | 8 | decoder unit bench assertion |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 93.3% / 90.0% | signoff1, mutants |
| line and branch coverage | 90% | 99.4% lines, 97.5% branches | signoff1, coverage |
| setup slack, func, SS / TT / FF (extracted) | no violation | +61 / +233 / +278 ps | signoff1 |
| hold slack, func, SS / TT / FF | no violation | +27 / +15 / +3 ps | signoff1 |
| hold slack, shift mode | no violation | -104 ps, 25 endpoints; output hold -63 ps (missed) | signoff1 |
| insertion delay, SS, clk_ln / clk_h / clk_q | 350 / 420 / 420 ps | 336 / 368 / 375 ps | signoff1, check-clock |
| skew within each domain, SS | 80 ps | 10 / 61 / 35 ps (macro clock pins included) | signoff1, check-clock |
| skew at the crossings among clk_ln, clk_h, clk_q | 80 ps | -40 to 50 ps at SS, -25 to 63 ps at FF | signoff1, runs/clock_skew_signoff1.txt |
| clock-pin slew at typical | 60 ps | met (clocks 22 of 22) | signoff1 |
| scan chains | 16, each returns a shifted pattern | 16 of 16 | signoff1, check-scan |
| detailed route | no violation | 0, 385,252 um, 766,586 vias | signoff1 |
| DRC | no violation | clean on the windows run | signoff1 |
| LVS, grid, routing shorts | clean | one mis-turned cell: VDD to VSS short (missed) | signoff1 |
| static IR drop | 3% per rail | not measured (grid not in one piece) | signoff1 |
| power (workload) | | 70.8 mW, 52.3 mW of it in the macros | signoff1 |
| die outline at 56% starting utilization | near-square, 1.25:1 | 178.548 x 143.638 um, 25,646 um2 | signoff1 |
| utilization (cells over core less macros) | | 52.8% | signoff1, check-util |
| SLVT share | at most 25% of cells | 2.5% | signoff1, check-util |
| synthesized cells / placed cells | 100,000 (locked) | 70,142 / 75,208 | signoff1 |

The planned size of about 50,000 instances is corrected to about 80,000 after the first
synthesis (runs/synth_count.rst): `RS_PAR` stays at 3, the lowest setting, and nothing is
padded or cut.

## Open items

- Run signoff1's layout has the clk_q bypass mux turned MX in an R0 row, which cuts it off from
  the grid and shorts VDD to VSS on M1 (grid, routing, LVS; IR not measured). The ECO stage that
  turns it stopped on DRT-1231 at an untouched pin; the tree hooks now set the orientation, and
  the next run starts again from the tree.
- Shift-mode hold misses by up to 104 ps (link FIFO pointers into their synchronizers) and
  shift-mode output hold by up to 63 ps: the flow's constraints hold `scan_en` at 0, so the flow
  repairs func mode alone, and the shift constraints lack the synchronizer hold exception.
- `scan_in[14]` and `scan_out[4]` reach logic without a port buffer.
- No `runs/signoff.csv` is recorded yet, so the sign-off `record` check is open.
- The sign-off `sdc` check is open where the locked limits give the scan ports, and every port
  in shift mode, no budget. The specification gives them 40% of their clock's period, and
  `signoff/pending` lists the items.
- On the netlists of the trial tree and of run signoff1 the sign-off `rtl` check found 45 registers whose next state
  differs from the RTL, all in the lane merge: byte positions 5 to 9 of lane 1 and their tags
  (`u_merge.lane_bytes[1][40]` to `[79]`, `u_merge.lane_tags[1][5]` to `[9]`), and left 532
  points undecided. The bench passes on the RTL and on both netlists, so no case reaches a
  difference. The cause is not found yet.
- The parser can drop a parser word when several picture starts or discards fall within a few
  words of each other at full rate. The drop is counted as an MTP framing loss and the parser
  restarts as after a resynchronization. No bench case reaches it.
- Four surviving mutants are judged equivalent (no input sequence shows them): the decoder's
  beat counter with one bit inverted, which reaches 124 and 0 on the same steps; a redundant
  term in link B's FIFO reset handshake; and two gearbox resets that reach only a block-error
  tag bit that the deskew stores and never reads.
- The reference model starts a new frame at a data block where a control block is due, while
  the specification and the RTL take it as a frame error; no case reaches it.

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
