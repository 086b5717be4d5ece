=============================================================
respin3: release 2.0's build with the scan order and shift fixes
=============================================================

Run respin3 is the build of commit e26988d's stage inputs whose hand-off models, spare list,
skew report and sign-off record are committed for release 2.0. It ran in this checkout's build
folder, a copy of run respin2's (runs/respin2.rst), with ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` from 10:35 UTC on 2026-12-27. Synthesis, floorplan, placement and the
tree reported their inputs unchanged and kept run respin2's results; the repair stage ran again
with the scan order's new cut, the fan-in comparison and the shift timing on the scan flops'
SE pins (commit 931aa4c), and every later stage with it. The hold stage's transition step
(commit e26988d) was committed before the hold stage started, and the stage ran with it. The
stage inputs equal those of the commit that records this run.

Stages
======

.. list-table:: Stage ends on 12 threads (log file times)
   :header-rows: 1

   * - Stage
     - End
   * - scan order and fan-in comparison
     - 10:36:25
   * - seven repair sessions after the tree
     - 10:47:24
   * - global route and its seven repair sessions
     - 11:06:22
   * - detailed route (59 min 13 s, peak 28.8 GB)
     - 12:05:38
   * - ``eco`` stage
     - 12:06:21
   * - post-route hold stage, one round (18.5 min)
     - 12:25

The tree is run respin2's: one clk_ln stage trimmed, "after trimming: 1 stages faster, clk_ln
347, clk_h 424, clk_q 432 ps". The scan order gave the same 811 hops across leaves, 224 of them
with 5 ps of skew or more, and the comparison found the fan-in of all 10,315 functional pins
unchanged. The tree's repair sessions inserted 2,684 hold buffers at FF, 24 at SS and 2 at TT
in func mode, and 59 at SS and 444 at FF in shift mode (RSZ's counts of the last pass of each
session; ``make hold-buffers`` below counts every buffer).

Global routing had no overflow (523,106 um). At global-route parasitics setup at SS read +31.04
ps after the first session and after the last; hold read +10.13 ps at FF, +10.03 ps at SS and
+15.18 ps at TT in func mode and +29.49 ps at SS and +10.13 ps at FF in shift mode. Detailed
routing ended with 0 violations, 394,219 um of wire and 791,418 vias.

The hold stage
--------------

.. list-table:: ``build/flow/hold/hold_stage.tsv``, worst slack in ps (endpoints under +6 ps)
   :header-rows: 1

   * - Round
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
     - setup func SS
     - pins over 300 ps
   * - 0
     - +2.78 (5)
     - +10.26 (0)
     - +4.73 (2)
     - +29.02 (0)
     - +15.63 (0)
     - +4.73 (2)
     - +71.95
     - 0
   * - 1
     - +6.02 (0)
     - +12.20 (0)
     - +6.00 (0)
     - +29.02 (0)
     - +15.63 (0)
     - +6.00 (0)
     - +71.95
     - 0

Round 1 gave five status outputs at SS one BUFx2 each (``st_resync_count[2]`` at +2.78 ps the
worst), link A's FIFO write address ``waddr_in[0]`` at FF one and decoder 2's buffer input
``wdata_in[50]`` two; the stage's estimates before routing were +18.2 to +27.8 ps. The held
route took its 15 nets in one attempt with 76,344 nets held. No input pin read more than 280 ps
of transition in func mode at any corner, so the transition step added nothing; the net of 117
loads that broke the limit in run respin2 was routed differently here. The clock report passed
at every corner and mode in both rounds.

The worst FF hold after the round, +6.00 ps, lies on the target itself: the buffer on
``waddr_in[0]`` was estimated at +18.2 ps and routed to +6.0 ps.

Hold buffers
============

.. list-table:: Hold buffers by session and class (``make hold-buffers``, every session)
   :header-rows: 1

   * - Session
     - Buffers
     - Macro input
     - Crossing
     - Chain hop
     - Scan port
     - Other
   * - tree, func FF
     - 2,958
     - 1,156
     - 1,395
     - 61
     - 15
     - 331
   * - tree, func SS
     - 24
     - 0
     - 0
     - 0
     - 0
     - 24
   * - tree, func TT
     - 2
     - 0
     - 0
     - 0
     - 2
     - 0
   * - tree, shift SS
     - 59
     - 0
     - 0
     - 0
     - 38
     - 21
   * - tree, shift FF
     - 444
     - 4
     - 0
     - 0
     - 127
     - 313
   * - global route, func FF
     - 4
     - 1
     - 0
     - 2
     - 0
     - 1
   * - global route, func SS
     - 19
     - 0
     - 0
     - 0
     - 0
     - 19
   * - global route, other sessions
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - post-route hold stage
     - 8
     - 3
     - 0
     - 0
     - 0
     - 5
   * - all
     - 3,518
     - 1,164
     - 1,395
     - 63
     - 182
     - 714

Against release 1.0's 5,218 (1,880 on hops inside chains, 221 on scan ports; runs/hold_buffers.rst)
the count fell by 1,700, and the hops inside chains are 63 against the budget of 300. No link
output took a buffer. The tree's func FF session counted 2,958 buffers where RSZ reported
"Inserted 2684 hold buffers": the session's iteration table restarts its buffer column once
(261 buffers at iteration 130, 8 at iteration 140 in run respin2's log, the same session), and
RSZ's figure counts the pass after it. The shift sessions took 503 buffers against 484 in run
respin1, where the registers behind the steering unit's clock gates were not timed in shift.

Own checks
==========

``make signoff`` ran the own checks beside the sign-off on the final database: 10 of 10 passed,
among them:

- check-clock: insertion at SS 346 ps for clk_ln (469 registers, latest sink 350 ps, limit 350),
  396 ps for clk_h and 400 ps for clk_q (limit 420); skew within the domains 8, 58 and 18 ps
  (limit 80). Crossings between registers (``handoff/clock_skew.txt``): -40 to +68 ps at SS and
  -24 to +69 ps at FF in func mode; the clk_q enables of the steering unit's clock gates reach
  their gates 90 to 117 ps early at SS, reported and not judged, as at release 1.0.
- check-scan: 16 of 16 chains return their pattern, clk_q chains 514 flops each.
- check-scan-hold: all 8,409 SI pins and all 32 scan ports timed in shift; worst SI hold +29.02
  ps at SS, +15.63 ps at TT and +9.04 ps at FF.
- check-util: utilization 53.7% (10,476.3 um2 of cells over 19,498.4 um2 of core less macros),
  SLVT 2.0% of cells.
- check-spares, check-scan-en, check-handoff, check-fourstate, check-divider and
  check-divider-netlist passed.

Pictures and paths
==================

``runs/respin3_macros.png`` and ``runs/respin3_density.png`` (``make pictures
RUN_NAME=respin3``) show the final layout; ``runs/respin3_spares.png`` (``make spares-picture
SPARES_STAGE=6_final``) marks the spare groups on the final placement, red on the grid and blue
added by the coverage step. ``runs/worst_paths_respin3.txt`` holds the worst setup path at SS
and hold path at FF of each clock in both modes (``make worst-paths RUN_NAME=respin3``).

Sign-off
========

``signoff run signoff/cheonan_css.toml --record`` ran beside the own checks from 12:35 to
13:32 and wrote ``runs/signoff.csv``:

.. code-block:: text

   FAIL  rebuilt      1 of 10 items passed
   PASS  lock (3 of 3), placement, size, structure, grid, design, bench (18 of 18),
         equiv (6 of 6), coverage, lvs, crossings (7 of 7), macros, mutants, electrical
         (13 of 13), parasitics, power, slack (36 of 36), corners, gatesim (24 of 24), drc,
         ir, exceptions, constrained, clocks, sdc, routing, rtl (7 of 7), goals (6 of 6),
         faults (17 of 17)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cheonan_css (not signed off): 29 passed; failed: rebuilt; not applicable:
         frozen, antenna, levels, record

The rebuilt check compared the views committed before this run: release 1.0's Liberty models,
and no spare list. The LEF item passed. The models, the lists of untimed ports, the spare list
and the skew report committed after the run are this run's files, so a run that repeats this
build compares equal.

.. list-table:: Figures of the record (``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - Goal
     - Run respin3
     - Release 1.1
   * - hold slack, worst corner and mode
     - at least +6 ps
     - +6.002 ps
     - +2.9 ps
   * - setup slack, func SS
     - at least +30 ps
     - +71.95 ps
     - +42.9 ps
   * - power at the workload
     - at most 70.94 mW
     - 70.89 mW
     - 70.94 mW
   * - cell area
     - at most 10,485.0 um2
     - 10,349.6 um2
     - 10,366.6 um2
   * - wire length
     -
     - 394,226 um
     - 400,016 um

The cell area is below release 1.1's though the spares add 118.42 um2: hold repair inserted
1,700 fewer buffers than at release 1.0.

Open
====

- The release run: one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` from a fresh
  clone of the commit that records this run, with an empty HOME, which must rebuild these
  views and figures.
- Hold at FF is +6.00 ps after the stage (sign-off +6.002 ps), on the goal.
