============================================================================
respin4: release 2.0 with the parser and steering mended, from a fresh clone
============================================================================

Run respin4 is the layout of release 2.0 with the parser and steering mended (commit f2123ac)
and shift-mode timing models at every corner. It was built from a fresh clone of commit
877ab46, with an empty build folder and an empty HOME, by ``make final handoff NUM_CORES=12``
from 22:52 to 00:48 UTC on 2026-12-27/28. The hand-off views it wrote were committed at
5f900ed, which changes no stage input of 877ab46; the clone was then brought to that commit,
and ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` reported every stage's inputs
unchanged, built the views again and ran the own checks beside the sign-off.

An earlier start at commit 167c280 was stopped during placement. Its ``design.json``, an input
of synthesis, named 15 bench runs, and the sign-off's design check allows twelve, so the file
went back to its twelve runs (877ab46) and the three new tests moved into the passes case
(commit 574e6d3), which is no stage input.

Stages
======

.. list-table:: Stage ends on 12 threads (database times)
   :header-rows: 1

   * - Stage
     - End
   * - synthesis (72,245 cells)
     - 22:55:44
   * - floorplan
     - 22:56:55
   * - global and detailed placement
     - 23:05:06
   * - tree, scan order and fan-in comparison
     - 23:13:42
   * - seven repair sessions after the tree
     - 23:23:01
   * - global route and its repair sessions
     - 23:37:22
   * - detailed route (54 min 33 s, peak 28.6 GB)
     - 00:31:56
   * - ``eco`` stage
     - 00:32:42
   * - post-route hold stage, no round needed (3.4 min)
     - 00:36
   * - final report, GDS and hand-off views
     - 00:48

The tree trimmed one clk_ln stage, "after trimming: 1 stages faster, clk_ln 345, clk_h 424,
clk_q 427 ps". The scan order gave 806 hops across leaves, 205 of them with 5 ps of skew or
more, and the comparison found the fan-in of all 10,300 functional pins unchanged ("scan cones:
10300 functional pins, fan-in unchanged"); the output stage's 16 vendor-value registers are
gone, so there are 15 functional pins and 15 scan flops fewer than in run respin3.

Global routing had no overflow (518,605 um). At global-route parasitics setup at SS read +32.03
ps after the last session; hold read +10.05 ps at FF, +10.17 ps at SS and +15.82 ps at TT in
func mode and +14.90 ps at SS and +10.05 ps at FF in shift mode. Detailed routing ended with 0
violations, 390,476 um of wire and 791,328 vias.

The hold stage
--------------

.. list-table:: ``build/flow/hold/hold_stage.tsv``, worst slack in ps after extraction
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
     - setup SS
   * - func
     - +9.05
     - +14.76
     - +6.99
     - +67.62
   * - shift
     - +29.87
     - +16.37
     - +6.99
     - +730.15

No endpoint was under +6 ps and no input pin over 300 ps of transition (282.04 ps the worst at
SS), so the stage wrote ``5_4_eco`` as ``5_route`` without a round. The clock report passed at
every corner in both modes.

Hold buffers
============

.. list-table:: Hold buffers by session and class (``make hold-buffers``, every session)
   :header-rows: 1

   * - Session
     - Buffers
     - Macro input
     - Crossing
     - Link output
     - Chain hop
     - Scan port
     - Other
   * - tree, func FF
     - 2,813
     - 1,139
     - 1,335
     - 0
     - 56
     - 20
     - 263
   * - tree, func SS
     - 50
     - 0
     - 0
     - 0
     - 0
     - 0
     - 50
   * - tree, func TT
     - 2
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
   * - tree, shift SS
     - 206
     - 0
     - 0
     - 0
     - 0
     - 60
     - 146
   * - tree, shift FF
     - 618
     - 1
     - 0
     - 574
     - 2
     - 17
     - 24
   * - global route, func FF
     - 14
     - 7
     - 0
     - 0
     - 7
     - 0
     - 0
   * - global route, func SS
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
   * - global route, shift FF
     - 60
     - 0
     - 0
     - 0
     - 0
     - 3
     - 57
   * - all
     - 3,767
     - 1,147
     - 1,335
     - 574
     - 65
     - 102
     - 544

The global-route sessions at TT in func mode and at SS in shift mode, and the post-route hold
stage, inserted none. Against run respin3's 3,518 the count rose by 249, and against release
1.0's 5,218 it is 1,451 lower. The hops inside chains took 65 buffers (budget 300) and the scan
ports 102, and the total of 3,767 is within the budget of 4,000. The tree's func FF session
counted 2,813 buffers, equal to RSZ's "Inserted 2813 hold buffers".

The tree's shift-mode FF session gave 574 buffers to the link outputs, where run respin3 gave
none. It started from 168 endpoints at -58.2 ps, and the outputs read -22 to -35 ps. On the
session's input database at FF, ``dsa_data[28]`` is launched by a link A output register whose
clock, ``test_clk`` through the byte clock's six delay stages and mux, arrives at 249.6 ps,
while the output is strobed against the register that the shift constraints take for the mean
``test_clk`` arrival (``u_gearbox3/accumulator[13]``, a clk_h leaf), at 323.9 ps, and the
output path takes 53.5 ps: -28.8 ps. The delay stages are sized at SS (the tree step: "clk_dsa:
6 delay stages, 8 ps short of the mean"), and the byte clock's leg of small buffers speeds up
more at FF than the tree's BUFx12 stages. Why run respin3's layout did not show the same was
not found; its logs are on a machine that is gone.

Own checks
==========

``make signoff`` ran the own checks beside the sign-off on the final database: 10 of 10 passed,
and the 12 damaged-input cases failed as they should. Among them:

- check-clock: insertion at SS 333 ps for clk_ln (469 registers, latest sink 341 ps, limit
  350), 395 ps for clk_h and 400 ps for clk_q (limit 420); skew within the domains 14, 57 and
  19 ps (limit 80). Crossings between registers (``handoff/clock_skew.txt``): -38 to +76 ps at
  SS and -23 to +72 ps at FF in func mode; the clk_q enables of the steering unit's clock gates
  reach their gates 75 to 118 ps early at SS and 42 to 70 ps early at FF, reported and not
  judged, as at release 1.0.
- check-scan: 16 of 16 chains return their pattern, 8,394 flops, the clk_q chains 509 flops
  each.
- check-scan-hold: all 8,394 SI pins and every scan port timed in shift; worst SI hold +29.87
  ps at SS, +16.37 ps at TT and +9.26 ps at FF.
- check-spares: 945 spares in 63 groups of 15 cells (120.33 um2), all fixed where placed, every
  input on its tie net and every output open; worst reach 19.40 um (OAI).
- check-handoff: the LEF equals the database's outline and pins, and each of the six model
  pairs gives every port's slack within 10 ps of the flat layout's (largest difference +4.92
  ps, ``scan_in[11]`` hold in the func SS model; 1.60 to 1.95 ps in the shift models).
- check-util: utilization 53.8% (10,483.9 um2 of cells over 19,498.4 um2 of core less macros),
  SLVT 1.9% of cells.
- check-scan-en: 293 buffers, worst transition 103.4 ps at an SE pin, late arrivals within
  56.1 ps, setup +5,404.3 ps and hold +164.6 ps at the SE pins.
- check-fourstate, check-divider and check-divider-netlist passed.

Pictures and paths
==================

``runs/respin4_macros.png`` and ``runs/respin4_density.png`` (``make pictures
RUN_NAME=respin4``) show the final layout; ``runs/respin4_spares.png`` (``make spares-picture
SPARES_STAGE=6_final``) marks the spare groups on the final placement, red on the grid and blue
added by the coverage step. ``runs/worst_paths_respin4.txt`` holds the worst setup path at SS
and hold path at FF of each clock in both modes (``make worst-paths RUN_NAME=respin4``).

Sign-off
========

``signoff run signoff/cheonan_css.toml --record`` ran beside the own checks at commit 5f900ed
from 00:56 to 01:42 and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt (14 of 14), placement, size, structure, grid, bench (18 of 18), design,
         equiv (6 of 6), coverage, lvs, mutants, crossings (7 of 7), gatesim (24 of 24),
         electrical (13 of 13), parasitics, corners, slack (36 of 36), power, drc, macros, ir,
         exceptions, constrained, clocks, sdc, routing, rtl (7 of 7), goals (6 of 6),
         faults (19 of 19)
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cheonan_css: 29 passed; not applicable: lock, frozen, antenna, levels, record

The clone has no lock folder beside it; ``signoff run signoff/cheonan_css.toml --only lock``
passed in the project's checkout. The mutants passed with 90.0% over all modules and in control
logic, with the five survivors of release 1.0. The rtl check rests 245 of 27,303 compare points,
among them the parser's ``active_chunk`` register, on 20,000 random cycles.

.. list-table:: Figures of the record (``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - Goal
     - Run respin4
     - Run respin3
   * - hold slack, worst corner and mode
     - at least +6 ps
     - +6.992 ps
     - +6.002 ps
   * - setup slack, func SS
     - at least +30 ps
     - +67.62 ps
     - +71.95 ps
   * - power at the workload
     - at most 70.94 mW
     - 70.82 mW
     - 70.89 mW
   * - cell area
     - at most 10,485.0 um2
     - 10,357.2 um2
     - 10,349.6 um2
   * - wire length
     -
     - 390,476 um
     - 394,226 um
   * - synthesized cells
     -
     - 72,231
     - 72,051

The record was committed at 13c9417. In the same clone brought to that commit, ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--release`` reported every stage's inputs unchanged, built the views
again and ran the own checks (10 of 10, 12 of 12 damaged cases failing) beside ``signoff run
signoff/cheonan_css.toml --release`` from 01:55 to 02:36:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       19 of 19 items passed, 441 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cheonan_css: 30 passed; not applicable: lock, frozen, antenna, levels

The built LEF, the twelve Liberty files, the spare list and the inter-domain skew report equal
the committed files byte for byte.

Open
====

- The tree's shift-mode FF session gave 574 hold buffers to the link outputs (above), and why
  run respin3 gave none was not found.
- Hold at FF is +6.99 ps after extraction in both modes, 1 ps above the goal.
- The hold stage's transition step has still not run on a routed round: no input pin read over
  280 ps in this run.
