==========================================================
respin2: the release 2.0 flow from a fresh clone of f84fb7d
==========================================================

Run respin2 built the release 2.0 flow of commit f84fb7d from a fresh clone, its build folder a
link to an empty folder, with an empty HOME, in one ``make signoff NUM_CORES=12
SIGNOFF_FLAGS="--release --record"`` from 07:51:36 UTC on 2026-12-27, on a machine of this
kind that had not run the flow before. It was meant as the build whose hand-off models and
record the release run would then repeat. It found three faults of the flow, and it is not
signed off.

Stages
======

.. list-table:: Stage ends on 12 threads (result and log file times)
   :header-rows: 1

   * - Stage
     - End
   * - synthesis
     - 07:55:23
   * - floorplan, macros, taps, grid
     - 07:56:32
   * - global placement, scan stitching, spares; detailed placement
     - 08:02:38; 08:04:27
   * - tree, trim, byte-clock and st_clk shift delay
     - 08:12:27
   * - scan order, seven repair sessions
     - 08:13:40; 08:23:28
   * - global route and its seven repair sessions
     - 08:38:08
   * - detailed route (50 min 11 s, peak 28.7 GB)
     - 09:28:22
   * - ``eco`` stage
     - 09:29:04
   * - post-route hold stage, one round
     - about 09:50
   * - fill, final report, GDS; hand-off views
     - 09:53:38; 09:59
   * - own checks
     - 10:23:56

The tree trimmed one clk_ln stage, as on run respin1's placement: "after balancing: clk_ln 356,
clk_h 424, clk_q 432 ps; after trimming: 1 stages faster, clk_ln 347". The scan order found 811
hops across leaves, 224 of them with 5 ps of skew or more. Global routing had no overflow;
detailed routing ended with 0 violations, 395,664 um of wire and 792,571 vias.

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
   * - 0
     - +4.82 (4)
     - +12.05 (0)
     - +4.96 (2)
     - +30.71 (0)
     - +17.31 (0)
     - +4.96 (2)
     - +69.96
   * - 1
     - +6.09 (0)
     - +12.64 (0)
     - +7.21 (0)
     - +30.71 (0)
     - +17.31 (0)
     - +7.21 (0)
     - +69.96

Round 1 gave the four status outputs at SS one BUFx2 each and the two SRAM write data inputs at
FF two each. The held-net route reached one violation at its first attempt, freed the held net
``u_gearbox3/_0433_`` that the router's report named, and ended its second attempt with none;
the corner fix mended one marker. The clock report passed at every corner and mode in both
rounds, the clk_ln insertion delay under its limit at SS.

The sign-off
============

``signoff run`` refused the two flags together ("CI and releases compare figures with the
record; write it in a run of your own"), so ``make signoff`` ran the own checks alone and
stopped. ``make signoff-run SIGNOFF_FLAGS=--record`` then ran on the same build from 10:29. Its
items, as they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no lock folder beside the clone, so nothing was compared
   FAIL  rebuilt      1 of 9 items passed
   PASS  placement, size, structure, grid, bench (18 of 18), design, coverage, lvs,
         parasitics, slack (36 of 36), corners, macros, drc, mutants, exceptions,
         constrained, clocks, sdc, routing
   FAIL  equiv        3 of 6 items passed
   FAIL  crossings    6 of 7 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   FAIL  gatesim      12 of 24 items passed
   FAIL  electrical   7 of 13 items passed

The run was ended by hand after the routing item, since the final netlist was known to be
wrong by then; the rtl, goals, faults and record items did not run, and ``runs/signoff.csv``
was not written.

- rebuilt: the committed Liberty models are those of release 1.0; the LEF equals the committed
  one. This was expected of the run.
- equiv, crossings, gatesim, power and ir: the final netlist differs from the synthesized one
  in 28 registers' next states, 2 outputs (``dsb_keep[2]``, ``st_resync_count[7]``) and 2 macro
  inputs, with scan_en and test_mode at 0; two new crossings run from the steering unit (clk_ln)
  to link A's FIFO (clk_dsa); the bench fails every case on the final netlist, and so the
  workload for power and IR drop fails too. The cause is below.
- electrical: 22 input pins at SS and 24 at FF over the 320 ps transition limit, all loads of
  one net, ``u_decoder1/u_syndrome/net4813`` (117 loads behind a BUFx10 that placement put
  there), up to 327.7 ps at SS and 334.0 ps at FF. The driver's output reads 142.7 ps; the
  global-route estimate gave the worst load 195.3 ps at SS and 161.5 ps at FF, so the repair
  sessions' 5% margin did not reach it.

Own checks: 8 of 9 passed and the 10 damaged-input cases failed as they should. check-scan-en
failed "scan_en reaches every scan flop (8409 of 8533)": it counted the 124 spare flops, whose
SE pins are tied low.

Faults found
============

The scan order moved functional loads
-------------------------------------

The scan order (``flow/scan_order.tcl``) cut each chain's end at the first cell on the way from
the last flop's output to ``scan_out``. Where the tree's repair had put a buffer on that
output net, the buffer also drove functional loads, and the cut moved them to the chain's new
last flop. On this run the fan-in of 39 of the 10,315 functional pins (register and macro
inputs but SI, SE and clocks, and the outputs but ``scan_out``) changed between the tree's
database and the ordered one, among them ``u_fifo_a/head_size``, whose D input then came from
the steering unit's registers. The chain's end is now cut at the input of the buffer that
drives the port alone, or at the port; on this run's tree the same order changes no fan-in. The
cts stage now compares the fan-in of every functional pin before and after the order and stops
on any change, and ``make check-scan-cones-bad`` shows the comparison failing on one moved D pin.
The own checks did not see the fault: ``check-scan`` shifts the chains, which were right, and
no own check compares function; the sign-off's equivalence and netlist bench did.

Run respin1 and the scan order trials (runs/scan_order.rst) had the same fault; none of them
reached a sign-off.

Shift timing left the steering unit's chains untimed
----------------------------------------------------

The shift-mode model lacked arcs for ``scan_in[9]``, ``scan_in[10]`` and ``scan_out[8]`` to
``scan_out[10]`` (``cheonan_css_shift_ss.txt``: 10 ports without an arc against 5 at release
1.0). With the shift constraints as written, scan_en's case value of 1 reaches the SE pins of
the steering unit's clock gates, and OpenSTA then gives 1,344 SI pins of the registers behind
those gates no setup or hold check; the new order starts chains 9 and 10 and ends chain 8 on
such registers. Timed with the value on the scan flops' SE pins instead (``flow/shift_case.tcl``),
which leaves the gates free to pass the clock, all 8,409 SI pins are timed; on this run's final
database the worst SI hold was +9.62 ps at SS, +15.37 ps at TT and +8.82 ps at FF, and every
scan port had a path (``make check-scan-hold``). The repair sessions in shift mode, the hold
stage, the hand-off models, the worst-path report and the hold-buffer count now time shift that
way; the signed-off SDC is unchanged, and the sign-off's shift timing reads it as written.
Release 1.0 has the same constraints and the same clock gates, and its scan hops into the
steering unit were not timed in shift by the flow either; that was not measured on its
database.

What changed after the run
==========================

The scan order's cut and the fan-in comparison, the shift timing with the case value on the
flops, ``check-scan-hold`` with its damaged twin, and ``check-scan-en`` counting the scan flops
without the spares; run respin3 builds from this run's tree with them (runs/respin3.rst).

The repair before routing cannot see the net of 117 loads, whose global-route estimate stayed
well under the limit. The hold stage now also splits a func-mode net with an input pin over
300 ps of transition after extraction: its pins over 280 ps go behind a BUFx4 at their centre,
routed with every other net held. On a copy of this run's routed database the stage's first
round picked the net's 68 pins over 280 ps and estimated 182 ps behind the new buffer before
their route; that test was ended at the held-net route, since run respin3's detailed route was
using the memory.
