# cheonan-css

cheonan-css is the DisplayPort 128b/132b compressed-stream splitter of a DP-to-dual-DSI bridge.
It receives four UHBR13.5 lanes that carry one DSC-compressed stream, locks and deskews them,
corrects each lane's RS(254,250) frames, removes the multi-transfer packet framing and the stream
packets, and splits every picture line between two DSI links: the left slices on link A and the
right slices on link B, each line as one compressed-pixel long packet with a new header, ECC and
CRC-16. It is one flat block, `cheonan_css`, implemented in ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/signoff3.png" width="360" alt="routed design, runs signoff3 and signoff4, M4 to M7">

The picture is the routed design of runs signoff3 and signoff4 on M4 to M7 with the M5 to M7
straps (`flow/layout_picture.py` wrote the same file from both runs' GDS): the codeword buffers
sit on the north and south edges west of centre, the deskew buffers in a column beside the
lanes on the west, the chunk buffers east of centre and the link FIFOs on the east edge, with
the link pins beside them.

## Targets and results

The design is **not signed off**. The RTL was frozen at a3f884d, and the lane merge changed after
it at 2f6922e for a reason from the rtl check (runs/rtl_freeze.rst). Run signoff4
(runs/signoff4.rst) built it with `make signoff NUM_CORES=12` from a clean checkout of 7b7c201,
uninterrupted, in 3 h 19 min, and the whole `signoff run` in func and shift mode ended **SIGNOFF
OPEN** with 26 checks passed: rtl is open on its random runs and sdc on the port budgets that
the locked limits lack (both below, and in `signoff/pending`). Run signoff4 repeats run signoff3
exactly: the same global-route database, final DEF and netlist. Every figure below is from run
signoff4.

Since 7b7c201, synthesis maps small register arrays and constant tables to registers and logic
before Yosys's synth script (40187c0), so that no register is left without an RTL name. That
change answers the rtl check's random-run failure (below), and has been taken through global
route, not yet through a whole `make signoff` (runs/signoff4.rst). Other later commits change
the reference model, its tests, `make ci` and documents, not the RTL or the constraints.

| target | limit | measured | run |
|---|---|---|---|
| compressed payload delivered, both links | at least 27.5 Gbit/s | 28.27 Gbit/s | signoff4, bench |
| bench runs (9 top level, 4 decoder unit) | all pass | all pass; gatesim 18 of 18 on the final netlist | signoff4 |
| decoder latency (requirement 10) | at most 9 clk_h cycles | 8 | decoder unit bench assertion |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 93.3% / 90.0% | signoff4, mutants |
| line and branch coverage | 90% | 99.4% lines, 97.5% branches | signoff4, coverage |
| setup slack, func, SS / TT / FF (extracted) | no violation | +34 / +256 / +310 ps | signoff4 |
| hold slack, func, SS / TT / FF | no violation | +4.9 / +12 / +6.5 ps | signoff4 |
| setup and hold slack, shift, SS / TT / FF | no violation | setup +778 / +829 / +858 ps, hold +1.4 / +6 / +7 ps | signoff4 |
| insertion delay, SS, clk_ln / clk_h / clk_q | 350 / 420 / 420 ps | 331 / 381 / 377 ps | signoff4, check-clock |
| skew within each domain, SS | 80 ps | 11 / 57 / 38 ps (macro clock pins included) | signoff4, check-clock |
| skew at the crossings among clk_ln, clk_h, clk_q | 80 ps | -35 to 66 ps at SS, -23 to 62 ps at FF (func) | signoff4, runs/clock_skew_signoff4.txt |
| clock-pin slew at typical | 60 ps | met (clocks 22 of 22) | signoff4 |
| slew, every corner and mode | 320 ps | 271 ps at SS, 261 ps at FF | signoff4 |
| scan chains | 16, each returns a shifted pattern | 16 of 16 | signoff4, check-scan |
| detailed route | no violation | 0, 390,494 um, 783,441 vias | signoff4 |
| DRC, LVS, grid, routing | clean | clean (DRC on the deck's 54 windows) | signoff4 |
| static IR drop | 3% per rail | 1.49% VDD, 2.16% VSS | signoff4 |
| power (workload) | | 70.9 mW, 52.3 mW of it in the macros | signoff4 |
| die outline at 56% starting utilization | near-square, 1.25:1 | 178.548 x 143.638 um, 25,646 um2 (fixed since baf0861) | signoff4 |
| utilization (cells over core less macros) | | 53.6% | signoff4, check-util |
| SLVT share | at most 25% of cells | 3.1% | signoff4, check-util |
| synthesized cells / placed cells | 100,000 (locked) | 70,483 / 77,220 | signoff4 |

The planned size of about 50,000 instances is corrected to about 80,000 after the first
synthesis (runs/synth_count.rst): `RS_PAR` stays at 3, the lowest setting, and nothing is
padded or cut.

## Open items

- The clk_h clock gates of the steering unit capture their enables from clk_q 81 to 109 ps
  early at SS (run signoff4, `check-clock`), since a gate's clock pin sits a level above the
  registers that it gates. The report gives these pairs as figures and judges only the tree's
  sinks against the 80 ps limit; the gating checks time the enables, and the worst functional
  setup path is one of them.
- Hold buffers: 6,346 in run signoff4 (runs/hold_buffers.rst). The byte clocks' test leg is now
  delayed in shift mode, which took the link-output class from 1,460 to none on the present
  synthesis through global route. The scan-hop class (chain order across the tree's leaves), the
  clk_ln to divided-clock crossings (the 350 ps insertion limit) and the SRAM inputs (their
  50 ps hold) remain.
- `scan_en` is built as a balanced tree of depth 4 (runs/scan_en_tree.rst). The shift
  constraints hold it at 1, so sign-off does not time it; `make check-scan-en` times it against
  the tester's 4 ns.
- Five surviving mutants are judged equivalent (no input sequence shows them): the decoder's
  beat counter with one bit inverted, which reaches 124 and 0 on the same steps; a redundant
  term in link B's FIFO reset handshake; two gearbox resets that reach only a block-error tag
  bit that the deskew stores and never reads; and the steering unit's discard term in the
  choice of the next line buffer, which changes it only while no line is open (the verification
  plan gives the argument).
- Three branches are not covered and no legal stream reaches them: two line ends after a row
  start in one parser word (they need seven slots), and a line start in steering while a line
  is open on that link.
- The hand-off views (`make handoff`) are built and checked, but none is committed yet, so
  the sign-off's rebuilt check has nothing to compare. Netlists, DEF, SPEF and GDS stay build
  files.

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
signoff/cheonan_css.toml --only lock,design,bench,coverage,mutants`, the reference model's
unit tests and a comparison of the bench cases with what the model writes, the four-state and
divider-phase simulations with their failing cases, the flow through global placement,
`signoff run --early` on the placed database, and the floorplan and scan check, also on a
damaged database that it must reject.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `gplace`, `place` | the flow to each stage, in `build/flow` |
| `make tree`, `cts` | clock tree built and balanced at SS, then repaired: setup SS, hold FF, shift-mode hold SS and FF, setup SS; each functional session repairs slew and capacitance first with a 5% margin |
| `make route` | global route, the same repair sessions at global-route parasitics, detailed route |
| `make eco` | cells that a script placed take their row's orientation and their nets are routed again; each port's net takes the port's name |
| `make final` | fill, final report and GDS (`6_final.odb`, `6_final.gds`) |
| `make signoff` | `make final`, the hand-off views, the project's own checks, their failing cases and the whole sign-off, compared with `runs/signoff.csv` (`SIGNOFF_FLAGS=--record` renews the file) |
| `make handoff` | abstract LEF, Liberty models (func SS, TT, FF and shift SS, a max and a min file each), netlists, SDC, SPEF, DEF and GDS in `build/handoff` |
| `make pictures`, `worst-paths` | pictures of the final layout (macros, cell density) and the worst setup and hold path of each clock |
| `make hold-buffers` | hold buffers of each repair session by endpoint class |
| `make own-checks`, `own-checks-bad` | the own checks alone, on the final layout |
| `make timing` | worst setup slack per clock of the placed design, into `runs/` |
| `make bumps` | the bump sites of the sign-off configuration's `[power]` sources |
| `python3 model/make_cases.py` | regenerates the bench cases (`--check` compares them) |
| `signoff run signoff/cheonan_css.toml` | the whole sign-off |

A stage of the flow runs again only when the content of its inputs or of the stage before it
has changed (`flow/stage.py` keeps a digest of each in `build/flow/stamps`).

| own check | what it measures | limit |
|---|---|---|
| `check-clock` | insertion delay, skew within each domain and at every crossing among clk_ln, clk_h and clk_q, SS and FF, func and shift, clock gates' enables reported apart; writes the inter-domain skew report | 350 / 420 / 420 ps, 80 ps |
| `check-scan` | shifts a pattern through each of the 16 chains of the final netlist | every chain returns it |
| `check-util` | SLVT share and utilization of the final database, die outline | SLVT at most 25% |
| `check-fourstate` | no control output unknown after reset (Icarus, RTL) | none unknown |
| `check-divider` | clk_h and clk_q rise with clk_ln after reset and after return from shift | every case |
| `check-divider-netlist` | the same on the final netlist, with a trace excerpt and a waveform picture | every case |
| `check-scan-en` | depth, transition, arrival spread and slack of the `scan_en` tree at SS in shift mode | equal depth, half the slew limit |
| `check-handoff` | the LEF's outline and pins against the final database, and each Liberty model in a wrapper against the flat layout's port slack | 10 ps |

Each has a `-bad` twin that passes only when the check fails on a damaged input.
