# cheonan-css

cheonan-css is the DisplayPort 128b/132b compressed-stream splitter of a DP-to-dual-DSI bridge.
It receives four UHBR13.5 lanes that carry one DSC-compressed stream, locks and deskews them,
corrects each lane's RS(254,250) frames, removes the multi-transfer packet framing and the stream
packets, and splits every picture line between two DSI links: the left slices on link A and the
right slices on link B, each line as one compressed-pixel long packet with a new header, ECC and
CRC-16. It is one flat block, `cheonan_css`, implemented in ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/signoff5_macros.png" width="360" alt="routed design of run signoff5, macros outlined over M4 to M7">

The picture is the routed design of run signoff5 (`make pictures`), the 14 SRAM macros outlined
and numbered over the M4 to M7 signal routing, without the supply straps: the codeword buffers
sit on the north and south edges west of centre, the deskew buffers in a column beside the lanes
on the west, the chunk buffers east of centre and the link FIFOs on the east edge, with the link
pins beside them. `runs/signoff5_density.png` shows the cell density of the same layout.

## Targets and results

The design is **not signed off**. The RTL was frozen at a3f884d; the lane merge changed after it
at 2f6922e, and the parser and steering at c321fca so that the parser takes every word in one
pass (runs/rtl_freeze.rst). Run signoff5 (runs/signoff5.rst) built 57cec00 with `make signoff
NUM_CORES=12` from a clean checkout, uninterrupted, and ended **SIGNOFF FAIL**: the scan_en tree
named its nets like its buffers, which stopped the checks that read the final netlist or its
parasitics (rtl, structure, crossings, equiv, gatesim, power, ir, parasitics, four faults and
three own checks), and shift-mode hold missed by 33 ps at SS on `scan_in[14]` into a link A
register. The naming is fixed since (51ab911), and on a copy of that layout with the nets
renamed, rtl, structure, equiv, crossings, gatesim, parasitics, power, ir and clocks passed (rtl
with 520 of 27,330 points resting on its random cycles). The input-hold
miss has no fix yet. Figures below are from run signoff5 where it measured them, and from run
signoff4 (7b7c201, the earlier synthesis and parser) where signoff5 could not.

Later commits than 57cec00 change the scan_en tree's net names, the st_clk shift-mode delay of
the tree step, the scan_en report, a failing case, the hand-off views and documents; none has
been through a whole run.

| target | limit | measured | run |
|---|---|---|---|
| compressed payload delivered, both links | at least 27.5 Gbit/s | 28.27 Gbit/s | signoff5, bench |
| bench runs (11 top level, 4 decoder unit) | all pass | all pass | signoff5 |
| bench on the final netlist (gatesim) | all pass | 22 of 22 on a copy with the tree nets renamed; the run itself stopped | signoff5 |
| decoder latency (requirement 10) | at most 9 clk_h cycles | 8 | decoder unit bench assertion |
| mutants, all modules / control | 85% / 70% | 27 of 30 / 18 of 20 (90.0% / 90.0%) | signoff5, mutants |
| line and branch coverage | 90% | 99.6% lines, 97.9% branches | signoff5, coverage |
| setup slack, func, SS / TT / FF (extracted) | no violation | +43 / +251 / +306 ps | signoff5 |
| hold slack, func, SS / TT / FF | no violation | +22.4 / +12.4 / +3.0 ps | signoff5 |
| setup slack, shift, SS / TT / FF | no violation | +793 / +840 / +865 ps | signoff5 |
| hold slack, shift, SS / TT / FF | no violation | **-32.7 / -3.3** / +3.0 ps (`scan_in[14]` into a link A register) | signoff5 |
| insertion delay, SS, clk_ln / clk_h / clk_q | 350 / 420 / 420 ps | 340 / 395 / 401 ps (sign-off's mean arrivals; check-clock stopped) | signoff5 |
| skew within each domain, SS | 80 ps | 11 / 57 / 38 ps (macro clock pins included) | signoff4, check-clock |
| skew at the crossings among clk_ln, clk_h, clk_q | 80 ps | -35 to 66 ps at SS, -23 to 62 ps at FF (func) | signoff4, runs/clock_skew_signoff4.txt |
| clock-pin slew at typical | 60 ps | 55.1 ps | signoff5 |
| slew, every corner and mode | 320 ps | 285 ps at SS, 248 ps at FF (the tree's nets read without parasitics) | signoff5 |
| scan chains | 16, each returns a shifted pattern | 16 of 16 | signoff4, check-scan |
| detailed route | no violation | 0, 398,887 um, 795,376 vias | signoff5 |
| DRC, LVS, grid, routing | clean | clean | signoff5 |
| static IR drop | 3% per rail | 1.49% VDD, 2.16% VSS | signoff4 |
| power (workload) | | 70.9 mW, 52.3 mW of it in the macros | signoff4 |
| die outline at 56% starting utilization | at most 25,650 um2 (goal) | 178.548 x 143.638 um, 25,646 um2 (fixed since baf0861) | signoff5, goals |
| utilization (cells over core less macros) | | 53.7% | signoff5, check-util |
| SLVT share | at most 25% of cells | 1.9% | signoff5, check-util |
| synthesized cells / placed cells | 100,000 (locked) | 72,123 / 77,593 | signoff5 |
| hold buffers, all repair sessions | | 4,913 (6,346 in signoff4) | signoff5, `make hold-buffers` |

The planned size of about 50,000 instances is corrected to about 80,000 after the first
synthesis (runs/synth_count.rst): `RS_PAR` stays at 3, the lowest setting, and nothing is
padded or cut.

## Open items

- Shift-mode input hold at the byte-clock registers: the tree step delays the byte clocks' test
  leg with a cell chain to the mean test_clk arrival at SS with placement parasitics, and after
  routing the faster, wire-bound clk_h tree left the clk_dsa registers about 77 ps past the
  reference register, so `scan_in[14]` missed hold by 33 ps at SS and 3 ps at TT (run
  signoff5, listed in `signoff/pending`). The session now estimates clock wires on M5 as the
  tree build does, which reads the mean at 502 ps instead of 545 ps on that tree (450 ps after
  routing), so the miss is smaller but may not be gone; a hold repair on the routed database
  with extracted parasitics, as a scripted stage, is the next step. Neither has been through a
  routed run.
- No whole run has been made since the fixes that run signoff5 called for (the tree's net names,
  the st_clk shift-mode delay, the scan_en report and the SLVT swap case), and no run has given
  a record for `runs/signoff.csv` since signoff4.
- The clk_h clock gates of the steering unit capture their enables from clk_q 81 to 109 ps
  early at SS (run signoff4, `check-clock`; -120 to -92 ps in run signoff5's report before it
  stopped), since a gate's clock pin sits a level above the
  registers that it gates. The report gives these pairs as figures and judges only the tree's
  sinks against the 80 ps limit; the gating checks time the enables, and the worst functional
  setup path is one of them.
- Hold buffers: 6,346 in run signoff4 and 4,913 in run signoff5 (runs/hold_buffers.rst,
  runs/signoff5.rst). The byte clocks' shift-mode delay took the link-output class from 1,460
  to 282, all at FF, where the cell chain is faster against the tree than at SS. The scan-hop
  class (1,944: chain order across the tree's leaves), the clk_ln to divided-clock crossings
  (1,387: the 350 ps insertion limit) and the SRAM inputs (1,013: their 50 ps hold) remain.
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
