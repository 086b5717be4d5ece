# cheonan-css

cheonan-css is the DisplayPort 128b/132b compressed-stream splitter of a DP-to-dual-DSI bridge.
It receives four UHBR13.5 lanes that carry one DSC-compressed stream, locks and deskews them,
corrects each lane's RS(254,250) frames, removes the multi-transfer packet framing and the stream
packets, and splits every picture line between two DSI links: the left slices on link A and the
right slices on link B, each line as one compressed-pixel long packet with a new header, ECC and
CRC-16. It is one flat block, `cheonan_css`, implemented in ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/signoff2.png" width="360" alt="routed design, run signoff2, M4 to M7">

The picture is the routed design of run signoff2 on M4 to M7 with the M5 to M7 straps: the
codeword buffers sit on the north and south edges west of centre, the deskew buffers in a
column beside the lanes on the west, the chunk buffers east of centre and the link FIFOs on the
east edge, with the link pins beside them.

## Targets and results

The design is **not signed off**. The RTL is frozen at a3f884d (runs/rtl_freeze.rst). Run
signoff2 (runs/signoff2.rst) built it with `make signoff` from a clean checkout of 8fe87c5, which
took two fixes (53fafaf, da04971) before the stages that read them and, after the first GDS,
the port net renaming of the ECO stage (34dd496) and the pending list of ee53fa1; the stages before
each change kept their stamps. The whole `signoff run` in func and shift mode ended SIGNOFF
FAIL with 24 checks passed, ir failed, and rtl, electrical, sdc and record open on their
`signoff/pending` rows. Every figure below is from that run unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| compressed payload delivered, both links | at least 27.5 Gbit/s | 28.27 Gbit/s | signoff1, bench (frozen RTL) |
| bench runs (9 top level, 4 decoder unit) | all pass | all pass; gatesim 18 of 18 on the final netlist | signoff2 |
| decoder latency (requirement 10) | at most 9 clk_h cycles | 8 | decoder unit bench assertion |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 93.3% / 90.0% | signoff2, mutants |
| line and branch coverage | 90% | 99.4% lines, 97.5% branches | signoff1, coverage (frozen RTL) |
| setup slack, func, SS / TT / FF (extracted) | no violation | +64 / +203 / +259 ps | signoff2 |
| hold slack, func, SS / TT / FF | no violation | +3 / +10 / +4 ps | signoff2 |
| setup and hold slack, shift, SS / TT / FF | no violation | setup +768 / +822 / +853 ps, hold +4 / +8 / +4 ps | signoff2 |
| insertion delay, SS, clk_ln / clk_h / clk_q | 350 / 420 / 420 ps | 336 / 367 / 375 ps | signoff2, check-clock |
| skew within each domain, SS | 80 ps | 10 / 62 / 38 ps (macro clock pins included) | signoff2, check-clock |
| skew at the crossings among clk_ln, clk_h, clk_q | 80 ps | -40 to 50 ps at SS, -25 to 64 ps at FF (func) | signoff2, runs/clock_skew_signoff2.txt |
| clock-pin slew at typical | 60 ps | met (clocks 22 of 22) | signoff2 |
| slew at FF | 320 ps | 5 pins at 321.4 ps (open) | signoff2 |
| scan chains | 16, each returns a shifted pattern | 16 of 16 | signoff2, check-scan |
| detailed route | no violation | 0, 389,053 um, 777,140 vias | signoff2 |
| DRC, LVS, grid, routing | clean | clean (DRC on the deck's 54 windows) | signoff2 |
| static IR drop | 3% per rail | 7.40% VDD, 7.66% VSS (missed) | signoff2 |
| power (workload) | | 70.9 mW, 52.3 mW of it in the macros | signoff2 |
| die outline at 56% starting utilization | near-square, 1.25:1 | 178.548 x 143.638 um, 25,646 um2 | signoff2 |
| utilization (cells over core less macros) | | 53.4% | signoff2, check-util |
| SLVT share | at most 25% of cells | 2.5% | signoff2, check-util |
| synthesized cells / placed cells | 100,000 (locked) | 70,142 / 76,718 | signoff2 |

The planned size of about 50,000 instances is corrected to about 80,000 after the first
synthesis (runs/synth_count.rst): `RS_PAR` stays at 3, the lowest setting, and nothing is
padded or cut.

## Open items

- Static IR drop is 7.40% on VDD and 7.66% on VSS against 3%, worst at the deskew buffers on
  the west edge. The drop is 1.6 to 7.4% across the die and its cause is not traced yet; one
  source point a bump on M9 and the M8 and M9 strap width are the first suspects.
- Five pins on one steering net (`u_steer/place4376`, BUFx10 with 95 loads) are 1.4 ps over the
  fast corner's 320 ps slew limit in both modes. The flow repairs slew only in its slow-corner
  sessions.
- The sign-off `rtl` check calls 45 lane merge registers different and 54 unmatched, and leaves
  588 points undecided. The flow's synthesis joins the lane merge's four lane words into two of
  double width, and the check pairs registers by name; a yosys induction proof of the lane merge,
  run while diagnosing this, with the widened names mapped back found all 566 points equal. The
  fix, packed lane arrays or no widening, waits for the next synthesis.
- No `runs/signoff.csv` is recorded yet; `make signoff` now passes `--record`.
- The sign-off `sdc` check is open where the locked limits give the scan ports, and every port
  in shift mode, no budget. The specification gives them 40% of their clock's period, and
  `signoff/pending` lists the items.
- Shift-mode hold repair added 1,486 hold buffers, most of them on the link outputs, whose
  byte-clock trees are some 170 ps shorter than the clk_h tree in shift mode.
- `make signoff` has not yet run uninterrupted on one commit from a clean checkout: run signoff2
  took fixes between stages (above).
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
| `make tree`, `cts` | clock tree built and balanced at SS, then repaired: setup SS, hold FF, shift-mode hold SS and FF, setup SS |
| `make route` | global route, the same repair sessions at global-route parasitics, detailed route |
| `make eco` | cells that a script placed take their row's orientation and their nets are routed again; each port's net takes the port's name |
| `make final` | fill, final report and GDS (`6_final.odb`, `6_final.gds`) |
| `make signoff` | `make final`, the project's own checks, their failing cases and the whole sign-off, recorded in `runs/signoff.csv` |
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
