# cheonan-css

cheonan-css is the DisplayPort 128b/132b compressed-stream splitter of a DP-to-dual-DSI bridge.
It receives four UHBR13.5 lanes that carry one DSC-compressed stream, locks and deskews them,
corrects each lane's RS(254,250) frames, removes the multi-transfer packet framing and the stream
packets, and splits every picture line between two DSI links: the left slices on link A and the
right slices on link B, each line as one compressed-pixel long packet with a new header, ECC and
CRC-16. It is one flat block, `cheonan_css`, implemented in ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/respin4_macros.png" width="360" alt="routed design of run respin4, macros outlined over M4 to M7">

The picture is the routed design of run respin4 (`make pictures`), the layout of release 2.0,
the 14 SRAM macros outlined and numbered over the M4 to M7 signal routing, without the supply
straps: the codeword buffers sit on the north and south edges west of centre, the deskew
buffers in a column beside the lanes on the west, the chunk buffers east of centre and the link
FIFOs on the east edge, with the link pins beside them. `runs/respin4_density.png` shows the
cell density of the same layout, and `runs/respin4_spares.png` its spare groups, red on the grid
and blue where the coverage step added a group.

## Release 2.0

Release 2.0 is commit 13c9417, a new base layout of the release 1.1 design. Change 1, the lane
lock-loss interrupt of release 1.1, is part of the RTL (`rtl/status.sv`), the bench (the
`lockirq` case), the reference model and the cases, and its faults are planted in the status
unit.
Ports, pins, pin order, outline, floorplan, constraints and clock plan stay those of release
1.0, and the abstract LEF is release 1.0's file. The respin adds (design plan, release 2.0
section):

- Spare cells: groups of fourteen cells and a tie cell on a staggered grid of 48 sites, and a
  group wherever a point of the standard-cell area was more than 20 um from a spare of some
  kind, fixed after detailed placement (`flow/spares.tcl`, `flow/spares_fix.tcl`;
  runs/spares-trial.rst); run respin4 has 63 groups (945 cells, 120.33 um2). `make
  check-spares` checks them on any database, and `make handoff` lists them in
  `handoff/cheonan_css_spares.txt`.
- Scan chains ordered along the clock tree after it is built and before hold repair
  (`flow/scan_order.tcl`, runs/scan_order.rst), with the fan-in of every functional pin
  compared before and after the order.
- A post-route hold stage that repairs every endpoint below +6 ps with extracted parasitics,
  splits a net with an input pin over 300 ps of transition, and routes its nets with every
  other net held (`flow/hold_stage.py`, runs/hold_stage.rst).
- Shift timing with scan_en's 1 on the scan flops' SE pins (`flow/shift_case.tcl`), since with
  it on the port OpenSTA gives the SI pins behind the steering unit's clock gates no check;
  `make check-scan-hold` times every SI pin and scan port in shift.
- The parser hands each word to steering with the configuration of the end of its pass, which
  steering applies from the word's first picture start, and only a line start of slice 0 with
  the picture start and slice row start flags and line number 0 takes the pending parameters
  (design plan, Parser passes and Picture start). The passes case tests both, and two faults of
  the sign-off configuration plant the opposite.
- Liberty models in shift mode at SS, TT and FF beside the func-mode ones.

The sign-off configuration carries the release's goals: hold at least +6 ps, setup at SS at
least +30 ps, power at most 70.94 mW and cell area at most 10,485.0 um2 (release 1.1's 10,366.6
plus the spares). Global-route repair takes setup at SS to +30 ps.

Run respin4 (runs/respin4.rst) built the layout from a fresh clone of commit 877ab46, with an
empty build folder and an empty HOME, by `make final handoff NUM_CORES=12` in 1 h 56 min. Its
hand-off views were committed at 5f900ed and its record, `runs/signoff.csv`, at 13c9417; no
commit after 877ab46 changes a stage input, and in the same clone brought to each commit
`make signoff` reported every stage's inputs unchanged. `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record` at 5f900ed ended **SIGNOFF PASS** (29 passed; not applicable lock,
frozen, antenna, levels, and record, which it wrote). At 13c9417, `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--release` in the same clone ended **SIGNOFF PASS** with the release bars (30
passed; not applicable lock, frozen, antenna and levels): the record check compared the run with
`runs/signoff.csv` (17 of 17), the rebuilt check found the committed views equal to the ones
just built (14 of 14), and the own checks passed 10 of 10 with their 12 damaged-input cases
failing. The clone has no lock folder beside it, so `lock` stood N/A there; `signoff run
signoff/cheonan_css.toml --only lock` passed in this checkout.

| figure (run respin4) | limit or budget | value |
|---|---|---|
| sign-off, `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS, 30 passed (record 17 of 17, rebuilt 14 of 14) |
| hold slack after extraction, func SS / TT / FF | at least +6 ps (goal) | +9.05 / +14.76 / +6.99 ps (sign-off: +6.992 ps, the worst) |
| hold slack after extraction, shift SS / TT / FF | at least +6 ps (goal) | +29.87 / +16.37 / +6.99 ps |
| setup slack at SS, func (extracted) | at least +30 ps (goal) | +67.62 ps (release 1.0: +43.0) |
| power at the workload | at most 70.94 mW (goal) | 70.82 mW (release 1.1: 70.94) |
| cell area | at most 10,485.0 um2 (goal) | 10,357.2 um2 (release 1.1: 10,366.6) |
| hold buffers, every session | at most 4,000 | 3,767 (release 1.0: 5,218) |
| hold buffers on hops inside chains | at most 300 | 65 (release 1.0: 1,880) |
| insertion delay at SS, clk_ln / clk_h / clk_q (check-clock) | 350 / 420 / 420 ps | 333 / 395 / 400 ps |
| skew within each domain at SS | 80 ps | 14 / 57 / 19 ps |
| skew at the register crossings, func | 80 ps | -38 to +76 ps at SS, -23 to +72 ps at FF |
| scan chains (check-scan) | 16, each returns a shifted pattern | 16 of 16, 8,394 flops |
| scan inputs timed in shift (check-scan-hold) | every SI pin and scan port | 8,394 of 8,394; worst SI hold +29.87 / +16.37 / +9.26 ps at SS / TT / FF |
| spares (check-spares, final database) | every point within 20 um of each kind | 945 cells in 63 groups, worst 19.40 um (OAI) |
| functional fan-in across the scan order | unchanged | 10,300 of 10,300 pins unchanged |
| detailed route | no violation | 0, 390,476 um, 791,328 vias |
| post-route hold stage | every endpoint at +6 ps | no round needed |
| hand-off models (check-handoff) | each within 10 ps of the flat layout | 6 of 6 pairs, func and shift at SS, TT and FF |
| utilization, SLVT share (check-util) | SLVT at most 25% | 53.8%, 1.9% |
| bench, bench on the final netlist, faults, equivalence | all pass | 18 of 18, 24 of 24, 19 of 19, 6 of 6 |
| own checks / damaged-input cases | pass / fail | 10 of 10 pass, 12 of 12 fail as they should |

To rebuild release 2.0: clone the repository, check out commit 13c9417, make `build` an
empty folder (or a link to one), and run `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`.
The flow repeats exactly at a fixed thread count, and the committed views and recorded figures
were made at 12.

The figures of the sections below are those of releases 1.0 and 1.1.

## Release 1.1 (change 1)

Release 1.1 is commit c2a6f6a: release 1.0 with change 1, the lane lock-loss interrupt. Bit 5
of the interrupt enables in vendor data byte 2, reserved at release 1.0, enables an interrupt
when a lane's block lock falls (interface description, status section). No port, pin, clock,
mode or memory changes, and the abstract LEF is release 1.0's.

At that commit the frozen design is release 1.0: `rtl/`, `tb/` and `constraints/` are as at
07a5aa1, and so are the flow's scripts, so that `make final` rebuilds the release's final
database exactly. The change is an ECO on that database: the patches in `eco/` are applied to a copy of the RTL,
model, bench and cases, the copy is synthesized with the release's synthesis script, and
`eco/eco1_list.py` derives the 22 new cells (6 scan registers, 16 gates) from that synthesis,
which the stages of `eco/eco.mk` add to the release's final database, moving and removing no
release cell, two registers into each clk_q chain. The 51 changed nets and 16 release nets
whose M2 wires lay over the new scan flops' sites are routed alone, every other net held, and
the ECO's corner fix mends the 13 corner-to-corner spacing markers that the router left
against the held wires with patches of 4 to 12 nm (runs/eco1.rst). Its sign-off configuration
is `signoff/cheonan_css_eco1.toml` (level `cheonan_css_eco1`), which includes the same locked
limits and freezes the release's ports, pins, pin order, outline and placement.

Run release-1.1 (runs/release-1.1.rst) built it from a fresh clone on this machine in two parts:
the base layout at commit 39b92a2, whose base stages are those of c2a6f6a, then at c2a6f6a
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`, in which every base stage reported its
inputs unchanged. The clone's base databases have the MD5 sums of release 1.0's (`6_final.odb`
ecb3a7f9bd454ff32baaa55ef83cefcb, `6_final.def` b5be68db3daedabc07ef6abee852bf97). Results of
run release-1.1:

- `cheonan_css` (release 1.0's configuration, frozen database): **SIGNOFF PASS** with the
  release bars, 30 passed; not applicable lock, frozen, antenna and levels.
- `cheonan_css_eco1` (change 1, ECO database): **SIGNOFF PASS** with the release bars, 31
  passed; not applicable lock, antenna and levels. `frozen` passed: ports, pins, pin order,
  outline and placement kept; cells_added 22, cells_moved 0, cells_removed 0, 67 nets
  rerouted. Record 17 of 17, rebuilt 9 of 9 (the LEF equals release 1.0's, the Liberty models
  equal that commit's `handoff/eco1`), faults 5 of 5, bench 18 of 18, gatesim 24 of 24.
- `lock` stood N/A in the clone, which has no lock folder beside it; in this checkout `signoff
  run signoff/cheonan_css_eco1.toml --only lock` passed after the run.
- The project's own checks passed 8 of 8 on each database, each of their 9 damaged-input cases
  failing as it should, and the floorplan and scan check on the ECO passed with its damaged
  twin failing.

| figure | limit | release 1.1 | release 1.0 |
|---|---|---|---|
| setup slack, func, SS (extracted) | no violation | +42.9 ps | +43.0 ps |
| hold slack, worst corner | no violation | +2.9 ps | +2.9 ps |
| worst clk_q path into `st_irq`, SS | within the record's 2% | +105.0 ps | +106.7 ps |
| new registers' D inputs, hold at FF | no violation | +41.0 ps or more | |
| clk_q insertion, SS (check-clock) | 420 ps | 401 ps over 1,542 registers | 401 ps over 1,536 |
| clk_ln to clk_q register pairs, skew at SS (func) | 80 ps | 256 pairs, +52 to +69 ps | 254 pairs, +52 to +69 ps |
| scan chains (check-scan) | 16, each returns a shifted pattern | 16 of 16, 8,409 flops, clk_q 514 each | 16 of 16, 8,403, clk_q 512 each |
| hold slack, func, SS | no violation | +5.5 ps | +5.3 ps |
| cell area / utilization / SLVT | SLVT at most 25% | 10,367 um2 / 53.8% / 1.9% | 10,363 um2 / 53.8% / 1.9% |
| synthesized cells / placed cells | 100,000 (locked) | 72,051 (patched copy) / 77,920 | 72,123 / 77,898 |
| detailed route | no violation | 0, 400,016 um, 797,651 vias | 0, 399,655 um, 797,173 vias |
| bench runs (top level, decoder unit, `lockirq`) | all pass | 18 of 18 | 17 of 17 |
| bench on the final netlist (gatesim) | all pass | 24 of 24 | 22 of 22 |

The worst-path figures are from `make eco1-timing` on the ECO database of run eco1-record2, which
has the same DEF and netlist as run release-1.1's (runs/eco1.rst); the others are from run
release-1.1, which signed off release 1.0's configuration on a base database equal to release
1.0's (record 17 of 17).
The other figures of the table below agree for both releases at the precision given there.

To rebuild release 1.1: clone the repository, check out commit c2a6f6a, make `build` an empty
folder (or a link to one), and run `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`. It
builds the frozen layout, then the ECO, and signs off both; the time depends on the machine
(run release-1.1: 3 h 02 min for the base and 1 h 43 min for the rest, here in two parts).

## Release 1.0

Release 1.0 is commit 07a5aa1. Run release-1.0 (runs/release-1.0.rst) built it
from a clean checkout with an empty build folder on 12 threads, `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--release`, which builds the layout and the hand-off views and then runs `signoff
run signoff/cheonan_css.toml --release` beside the project's own checks. The sign-off ended
**SIGNOFF PASS** with the release bars: the record check compared the run with
`runs/signoff.csv`, the rebuilt check compared the committed views under `handoff/` with the
ones just built, and the goals and faults checks passed. The run's databases equal those of run
signoff7 (commit d30ac5d, runs/signoff7.rst), the closing run that wrote `runs/signoff.csv`:
`6_final.odb`, its DEF and netlist are the same files, the SPEF differs only in its date line,
and the GDS in its time stamps (KLayout's layout comparison finds the two equal). The figures
below are those of run release-1.0; each is also the figure of run signoff7. Commits after
07a5aa1 change only records, documents and the worst-path report script, which `make signoff`
does not call.

The RTL was frozen at a3f884d; the lane merge changed after it at 2f6922e, and the parser and
steering at c321fca so that the parser takes every word in one pass (runs/rtl_freeze.rst).

To rebuild the release: clone the repository, check out commit 07a5aa1 (`git checkout 07a5aa1`), make `build` an empty folder
(or a link to one), and run `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release` with the tools
below; it took 3 h 19 min on this machine, and the time depends on the machine. The flow repeats exactly at a fixed thread
count, and the committed views and recorded figures were made at 12.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| compressed payload delivered, both links | at least 27.5 Gbit/s | 28.27 Gbit/s | release-1.0, bench |
| bench runs (11 top level, 4 decoder unit) | all pass | all pass | release-1.0 |
| bench on the final netlist (gatesim) | all pass | 22 of 22 | release-1.0 |
| decoder latency (requirement 10) | at most 9 clk_h cycles | 8 | decoder unit bench assertion |
| mutants, all modules / control | 85% / 70% | 27 of 30 / 18 of 20 (90.0% / 90.0%) | release-1.0, mutants |
| line and branch coverage | 90% | 99.6% lines, 97.9% branches | release-1.0, coverage |
| setup slack, func, SS / TT / FF (extracted) | no violation | +43.0 / +250.3 / +306.8 ps | release-1.0 |
| hold slack, func, SS / TT / FF | no violation | +5.3 / +12.5 / +2.9 ps | release-1.0 |
| setup slack, shift, SS / TT / FF | no violation | +735.4 / +802.5 / +838.9 ps | release-1.0 |
| hold slack, shift, SS / TT / FF | no violation | +19.5 / +15.0 / +2.9 ps | release-1.0 |
| insertion delay, SS, clk_ln / clk_h / clk_q | 350 / 420 / 420 ps | 341 / 395 / 401 ps | release-1.0, check-clock |
| skew within each domain, SS | 80 ps | 8 / 54 / 19 ps (macro clock pins included) | release-1.0, check-clock |
| skew at the register crossings among clk_ln, clk_h, clk_q | 80 ps | -44 to +69 ps at SS, -27 to +66 ps at FF (func); -50 to +18 ps at SS, -30 to +26 ps at FF (shift) | release-1.0, `handoff/clock_skew.txt` |
| clock-pin slew at typical | 60 ps | 56.6 ps | release-1.0 |
| scan chains | 16, each returns a shifted pattern | 16 of 16, 8,403 flops | release-1.0, check-scan |
| detailed route | no violation | 0, 399,655 um, 797,173 vias | release-1.0 |
| DRC, LVS, grid, routing | clean | clean | release-1.0 |
| static IR drop | 3% per rail | 1.49% VDD, 2.17% VSS | release-1.0 |
| power (workload) | | 70.9 mW, 52.3 mW of it in the macros | release-1.0 |
| die outline at 56% starting utilization | at most 25,650 um2 (goal) | 178.548 x 143.638 um, 25,646 um2 | release-1.0, goals |
| utilization (cells over core less macros) | | 53.8% | release-1.0, check-util |
| SLVT share | at most 25% of cells | 1.9% | release-1.0, check-util |
| synthesized cells / placed cells | 100,000 (locked) | 72,123 / 77,898 | release-1.0 |
| hold buffers, all repair sessions | | 5,218 (4,913 in signoff5, 6,346 in signoff4) | release-1.0, `make hold-buffers` |
| divider phase, RTL and final netlist | clk_h and clk_q rise with clk_ln after reset and after shift | every case | release-1.0, check-divider, check-divider-netlist |

The planned size of about 50,000 instances is corrected to about 80,000 after the first
synthesis (runs/synth_count.rst): `RS_PAR` stays at 3, the lowest setting, and nothing is
padded or cut.

The mission's deliverables beside the layout: the inter-domain skew report at every crossing
flop pair among clk_ln, clk_h and clk_q, in func and shift at SS and FF, is
`handoff/clock_skew.txt` (run release-1.0, equal to run signoff7's); the divider-phase
simulation of the final netlist is `runs/divider_phase_release-1.0.txt` (trace excerpt) and
`runs/divider_phase_release-1.0.png`
(waveform), both written by `tests/divider/phase_trace.py` from the simulation's output. The
hand-off views (abstract LEF and the Liberty models) are committed under `handoff/`; the
release run built them again and the sign-off's rebuilt check found them equal (9 of 9). See
`handoff/README.md`; runs/release-1.0.rst gives the sizes and SHA-256 sums of every built
hand-off file.

## Closed and open

Closed at release 2.0 (commit 13c9417): every target of the release, with the sign-off's
SIGNOFF PASS under the release bars in run respin4 (section above), the goals of the sign-off
configuration, the hold-buffer budgets, the clk_ln insertion limit (333 ps at SS) and the
shift-mode models at every corner. The pending list of the sign-off configuration is empty.
Commits after 13c9417 change only records, documents and pictures. Known points:

- Hold at FF is +6.99 ps after extraction in both modes, 1 ps above the goal; no endpoint
  needed the post-route hold stage in run respin4.
- The tree's shift-mode FF session gave 574 hold buffers to the link outputs, where run
  respin3 gave none: the byte clocks' test leg, sized at SS to the mean `test_clk` arrival,
  reaches the link output registers 74 ps before the shift constraints' reference register at
  FF (runs/respin4.rst). Why run respin3 did not show it was not found. The total, 3,767, is
  within the budget of 4,000.
- With the shift constraints as written, a timer gives the SI pins behind the steering unit's
  clock gates no check, since scan_en's 1 reaches the gates' SE pins; the sign-off's shift
  timing reads the SDC so. The project times them with the value on the scan flops' SE pins
  (`check-scan-hold`: worst +9.26 ps at FF in run respin4). Releases 1.0 and 1.1 had the same
  gap in their repair and timing, and their hops there were not measured.
- The hold stage's transition step has run a whole routed round only in the probe of
  runs/slew_step.rst, on a copy of run respin4's database with its target and pick lowered to
  270 and 250 ps in a scratch copy: one BUFx4 took 41 pins of a 76-load net from 282.0 to
  under 250 ps, the held route was clean and eleven sign-off checks passed on the result.
  With the committed 300 ps target no run has yet had a net to buffer.
- The locked testbench reads its cases from `build/eco1/src/tests/cases`, the folder of
  release 1.1's patched copy. `make bench-cases` links that folder to `tests/cases`, and
  `make ci`, `make signoff` and each bench fault call it first.
- The bench may have twelve runs, so the tests of the parser's picture start rules and of the
  configuration hand-over run as parts of the passes case rather than as runs of their own.
- The seven corner-to-corner markers that the router's checker gives between release nets in
  change 1's area of release 1.0's final database break no rule in the GDS: each pairs a line
  end with an inner corner of a via landing, the two wires lie 18 nm apart side by side, and
  the kit's KLayout deck finds no M2 or M3 marker near any of them
  (runs/corner_markers_release-1.0.rst).
- 945 spare cells in 63 groups, above the plan's estimate of about 700: no grid origin reaches
  the core's edges, and the coverage step adds 15 groups there in run respin4
  (runs/spares-trial.rst gives the trial's 14).
- `signoff run` takes `--release` and `--record` only apart, so a release run compares with the
  committed record and a record is written in a run of its own.
- Run respin3 (runs/respin3.rst), the layout before the parser and steering were mended, is
  superseded; its views are those of commit 2714bea.

Closed at release 1.1: change 1, signed off with the release bars on both configurations in
run release-1.1 (section above). Open there: the ECO's databases are not byte for byte
repeatable from the netlist stage on (the same DEF, netlist and SPEF, a few bytes of the `.odb`
differing; runs/release-1.1.rst).

Closed at release 1.0: every target of the table above, with the sign-off's SIGNOFF PASS under
the release bars (31 checks passed; frozen, antenna and levels stood N/A: the configuration
freezes nothing, the kit has no antenna rules, and no macro is a hardened block with a GDS and
no netlist). The pending list of the sign-off configuration is empty, and the project's own
checks passed 8 of 8, with each of their 9 damaged-input cases failing as it should.

Open, and listed weaknesses (figures of run release-1.0, equal to run signoff7's):

- Thin hold margins: +2.9 ps at FF (an SRAM write address of decoder 3, func and shift), +5.3
  ps at SS on a status output behind `st_clk`. Both pass; the flow repairs hold with a 10 ps
  margin on global-route parasitics, and the extracted layout keeps less. A chip whose flat
  timing or on-chip variation reads a few ps worse than the block alone would miss them.
- The clk_h clock gates of the steering unit capture their enables from clk_q 91 to 120 ps
  early at SS (`check-clock`), since a gate's clock pin sits a level above the
  registers that it gates. The report gives these pairs as figures and judges only the tree's
  sinks against the 80 ps limit; the gating checks time the enables, and the worst functional
  setup path (+43.0 ps at SS) is one of them.
- Hold buffers: 5,218 (runs/hold_buffers.rst). The scan-hop class (2,101: chain
  order across the tree's leaves), the clk_ln to divided-clock crossings (1,387: the 350 ps
  insertion limit) and the SRAM inputs (1,010: their 50 ps hold) remain; the shift-mode
  sessions add 398 on tester inputs, whose repair target keeps 60 ps of margin.
- `scan_en` is built as a balanced tree of depth 4 (runs/scan_en_tree.rst). The shift
  constraints hold it at 1, so sign-off does not time it; `make check-scan-en` times it against
  the tester's 4 ns (release-1.0: setup +5,390.4 ps, hold +166.1 ps at the SE pins).
- Five surviving mutants are judged equivalent (no input sequence shows them): the decoder's
  beat counter with one bit inverted, which reaches 124 and 0 on the same steps; a redundant
  term in link B's FIFO reset handshake; two gearbox resets that reach only a block-error tag
  bit that the deskew stores and never reads; and the steering unit's discard term in the
  choice of the next line buffer, which changes it only while no line is open (the verification
  plan gives the argument).
- Three branches are not covered and no legal stream reaches them: two line ends after a row
  start in one parser word (they need seven slots), and a line start in steering while a line
  is open on that link.
- `make worst-paths` printed a wrong launching-clock arrival (-2,299.7 ps in run signoff7, and
  in release 1.0's script) for a path launched on a clock edge other than 0. The script is fixed
  after the release; `runs/worst_paths_release-1.0.txt` was written with the fix from the
  release's final database (runs/worst_paths.rst).
- Gate netlists, DEF, SPEF and GDS are not committed: the project commits no netlist, routed
  database, GDS, SPEF or log. `make handoff` builds them in `build/handoff`, with a copy of
  each mode's SDC; the SDC as signed off is `constraints/func.sdc` and `constraints/shift.sdc`.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review table, verification plan |
| `rtl/` | SystemVerilog, one module per file; `cheonan_pkg.sv` holds `RS_PAR` |
| `tb/` | top-level testbench, decoder unit bench, models of the four SRAM macros |
| `model/` | Python reference model of the receive path and the generator of the bench cases |
| `tests/` | bench cases (`tests/cases/`, written by `model/make_cases.py`) and the floorplan check |
| `eco/` | routing tools for a change on a routed database: the held-net route, the wire copy, the route check and the corner fix |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | ORFS configuration and hooks: floorplan, macros, pins, power grid, scan, reports |
| `signoff/` | sign-off configuration (`cheonan_css.toml`) with the release's goals, and the specification's locked limits |
| `runs/` | runs table (`runs.csv`), recorded sign-off figures (`signoff.csv`) and run records |
| `handoff/` | hand-off views, generated: release 1.0's abstract LEF, and the Liberty models, spare list and inter-domain skew report of run respin4 (release 2.0) |

## Tools and commands

The project needs the machine's `signoff` command, which is the project's sign-off, and
OpenROAD-flow-scripts with its ASAP7 platform in `/opt/orfs/flow`, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

The test command is `make ci` (called by `.ci/run`). It runs `signoff run
signoff/cheonan_css.toml --only lock,design,bench,coverage,mutants` (the bench with the
`lockirq` case), the reference model's
unit tests and a comparison of the bench cases with what the model writes, the four-state and
divider-phase simulations with their failing cases, the flow through global placement,
`signoff run --early` on the placed database, and the floorplan and scan check, also on a
damaged database that it must reject.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `gplace`, `place` | the flow to each stage, in `build/flow` |
| `make tree`, `cts` | clock tree built and balanced at SS, clk_ln trimmed to its limit; scan chains ordered along its leaves, every functional pin's fan-in compared before and after; then repaired: setup SS, hold FF, SS and TT, shift-mode hold SS and FF, setup SS; each functional session repairs slew and capacitance first with a 5% margin |
| `make groute` | global route and the same repair sessions at global-route parasitics, setup at SS to +30 ps |
| `make route` | detailed route |
| `make eco` | cells that a script placed take their row's orientation and their nets are routed again; each port's net takes the port's name |
| `make hold` | the post-route hold stage: up to three rounds of extraction, timing of both modes at SS, TT and FF with the clock report, hold buffers for the endpoints under +6 ps and a buffer for the pins over 280 ps of a net with a pin over 300 ps of transition, their nets routed with every other net held (`flow/hold_stage.py`, `build/flow/hold/hold_stage.tsv`) |
| `make final` | fill, final report and GDS (`6_final.odb`, `6_final.gds`) |
| `make signoff` | `make final`, the hand-off views, the project's own checks and their failing cases, and the sign-off, compared with `runs/signoff.csv` (`SIGNOFF_FLAGS=--record` renews the file, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make handoff` | abstract LEF, Liberty models (func and shift mode at SS, TT and FF, a max and a min file each), netlists, SDC, SPEF, DEF and GDS in `build/handoff` |
| `make pictures`, `worst-paths` | pictures of the final layout (macros, cell density) and the worst setup and hold path of each clock |
| `make hold-buffers` | hold buffers of each repair session by endpoint class, hops inside chains and scan ports apart, with a total |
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
| `check-scan` | shifts a pattern through each of the 16 chains of the final netlist, and compares the chain lengths within each clock and with those that `SCAN_LENGTHS` names | every chain returns it, lengths within a clock differ by 1 at most |
| `check-util` | SLVT share and utilization of the final database, die outline | SLVT at most 25% |
| `check-fourstate` | no control output unknown after reset (Icarus, RTL) | none unknown |
| `check-divider` | clk_h and clk_q rise with clk_ln after reset and after return from shift | every case |
| `check-divider-netlist` | the same on the final netlist, with a trace excerpt and a waveform picture | every case |
| `check-scan-en` | depth, transition, arrival spread and slack of the `scan_en` tree at SS in shift mode | equal depth, half the slew limit |
| `check-handoff` | the LEF's outline and pins against the final database, and each Liberty model in a wrapper against the flat layout's port slack | 10 ps |
| `check-spares` | every spare where it was fixed, each input on its group's tie net, each output open, and the reach from every point of the standard-cell area to a spare of each kind (`SPARES_STAGE` picks a database) | 20 um |
| `check-scan-hold` | setup and hold of every scan flop's SI pin and of every scan port in shift mode at SS, TT and FF on the extracted layout, with scan_en's 1 on the scan flops' SE pins (`flow/shift_case.tcl`), since with it on the port the flops behind the steering unit's clock gates stand untimed; its twin times the SDC as written and must fail on those | every SI pin and port timed, hold +6 ps, setup met |

Each has a `-bad` twin that passes only when the check fails on a damaged input. The cts stage
also compares the fan-in of every functional pin (register and macro inputs but SI, SE and
clocks, and the outputs but `scan_out`) before and after the scan order and stops on any change
(`flow/scan_cones.tcl`); `make check-scan-cones-bad` moves one register's D input on a copy of
the ordered database, which the comparison must reject.
