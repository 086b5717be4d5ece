=============================================
cts_trial: first clock tree and routing trial
=============================================

The trial took the detailed placement of the integrated design (68,418 cells) through
clock tree synthesis, timing repair at both corners and global routing, on 6 threads. The
clock tree follows the clock tree section of the specification: clock wires are estimated
on M5 and routed on M5 to M7, the macro clock pins and the divider are taken off the tree
builder's nets, and the divider hangs on the root mux output, unbalanced. The tree was
built, but the divided clocks came out 44 to 48 ps over their insertion limit at SS, and
the crossings from clk_ln to the divided clocks up to 43 ps over their skew limit.

Flow
----

The stage runs the stock clock tree step with four additions, in flow/cts_prepare.tcl and
flow/cts_post.tcl:

.. list-table:: Clock tree steps
   :header-rows: 1

   * - Step
     - Where
     - What it does
   * - clock wires
     - before the tree
     - ``set_wire_rc -clock -layer M5``, so that the tree builder sizes for M5 and not for
       the platform's 51 ohm/um
   * - pins off the tree
     - before the tree
     - 24 macro clock pins, the two divider clock pins and the two bypass mux test inputs
       leave their nets; the bypass muxes go back beside the divider and are locked
   * - divider and macros
     - after the tree
     - the divider and the test inputs join the root mux output directly; each macro clock
       pin gets a leaf buffer of its own, driven from the parent of the nearest leaf of its
       clock, sized (BUFx2 to BUFx12) to the arrival nearest its clock's mean
   * - balancing
     - after the tree
     - a BUFx12 trunk buffer after each bypass mux, then BUFx2 stages on the lower divided
       branch (one on clk_q) and on the clk_ln register branch below the divider's tap
       (seven), up to clk_h but not past 350 ps
   * - repair
     - after the tree
     - ``set ::clock_tree_built 1``, the functional constraints read again, repair of setup
       and hold at both corners with a 10 ps hold margin, detailed placement

flow/cts.mk holds the variables. flow/clock_report.tcl reports the tree from a session
with one corner loaded, with placement parasitics: the mean of early and late arrival at
each sink, from the ``clk_ln`` pin, and the skew at every register pair that a timed path
joins across clk_ln, clk_h and clk_q.

Clock tree
----------

.. list-table:: Insertion delay from the clk_ln pin and skew, in ps, after repair
   :header-rows: 1

   * - Clock
     - Sinks
     - SS mean
     - SS skew
     - FF mean
     - FF skew
     - Limit
   * - clk_ln
     - 469
     - 354
     - 16
     - 187
     - 11
     - 350, skew 80
   * - clk_h
     - 6,285 and 22 macro pins
     - 464
     - 40 (80 with the macro pins)
     - 268
     - 30 (58)
     - 420, skew 80
   * - clk_q
     - 1,909
     - 468
     - 20
     - 268
     - 14
     - 420, skew 80
   * - clk_dsa
     - 116 and 1 macro pin
     - 131
     - 7 (22)
     - 74
     - 4 (13)
     -
   * - clk_dsb
     - 116 and 1 macro pin
     - 128
     - 6 (24)
     - 71
     - 6 (16)
     -

The divider's clock pins see 52 ps at SS and 26 ps at FF.

.. list-table:: Skew at the crossings (capture less launch), in ps
   :header-rows: 1

   * - Crossing
     - Register pairs
     - SS
     - FF
   * - clk_ln to clk_h
     - 718
     - 98 to 120
     - 73 to 88
   * - clk_ln to clk_q
     - 253
     - 104 to 123
     - 72 to 86
   * - clk_h to clk_q
     - 2,319
     - -11 to 13
     - -10 to 7
   * - clk_q to clk_h
     - 65,787
     - -41 to 8
     - -26 to 10

No timed path runs from clk_h or clk_q into clk_ln.

The divided clocks start late: 52 ps to the divider at SS, then the divider's clock-to-
output, the inverter before the mux, the bypass mux and the trunk buffer, and the clk_h
register tree from there is die-wide. clk_h and clk_q land at 464 and 468 ps. The plan
counted about 150 ps for the part ahead of the tree, and its clk_ln window, from the clk_h
delay less 80 ps up to 350 ps, is then empty: clk_ln, held at 350, trails clk_h by up to
120 ps. The part ahead of the tree has not been measured apart yet. Two ways out are a
shorter source path (a stronger divider register and no inverter between it and the mux)
and SLVT clock buffers on the clk_h and clk_q trees.

The balancing ran in the repair session, which holds both corners. There clk_h read 423 ps
at SS, against 459 in a session with the slow corner alone, so the stage count for clk_ln
came out one or two stages short of what the window allowed. The balancing should read the
same one-corner figures that the report does.

Two placement effects were found on the way. The placer put both bypass muxes in the
middle of their registers, 70 um from the divider, and the tree builder moved them back
there after they had been placed beside it. The 70 um wires from the divider inverters and
from the root mux then gave the divided clocks 250 ps before their trees. The muxes are
now locked beside the divider. The second link FIFO's write clock pin stays 64 ps early at
SS even on the smallest buffer: the parent of its nearest leaf is too early for it, and it
needs a later tap.

The tree step's own run stopped in the hook after the tree was built, on an unconnected
dummy load. The corrected hook then ran on the step's snapshot of the built tree
(4_1_pre_repair_hold_setup, CTS_SNAPSHOTS = 1) in a session of its own, loaded as the step
loads it, and wrote 4_1_cts. The tree in that snapshot was built before the bypass muxes
were locked in the preparing hook, so they were moved back after the tree.

Timing
------

Setup repair found no violation. Hold repair found 2,379 endpoints at up to -217 ps, ran
for 24 minutes, inserted 3,106 hold buffers (2.1% more area), resized 141 cells and
stopped at -112 ps and -947 ps TNS in the two-corner session (RSZ-0064). The worst were
scan inputs of the first register of a chain, which are timed against clk_ln but enter
clk_h registers, 126 ps later at FF. In the two-corner session setup then read -5 ps.

.. list-table:: Worst slack by capturing clock, in ps, after repair (placement parasitics)
   :header-rows: 1

   * - Clock
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - clk_ln
     - 86
     - 30
     - 210
     - 6
   * - clk_h
     - 14
     - -16
     - 334
     - -24
   * - clk_q
     - 88
     - -9
     - 336
     - -21
   * - st_clk
     - 945
     - 402
     - 1241
     - 207
   * - clk_dsa
     - 1549
     - 32
     - 1813
     - 10
   * - clk_dsb
     - 1461
     - 33
     - 1769
     - 10

Setup TNS was 0 in each one-corner session. The tree, the macro leaf buffers, the
balancing stages and the hold buffers took the design from 68,418 cells and 9,370 um2
after placement to 74,442 cells and 9,985 um2 (taps and macros left out).

Global route
------------

Global routing ran on the repaired tree with the platform's layer adjustment of 0.25 on M2
to M7, clock nets on M5 to M7 and no change to the placement density. Pin access took 7.5
minutes and the route about 3 minutes. Its final report showed no overflow on any layer:

.. list-table:: Global route usage
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 43.9%
     - 0
   * - M3
     - 38.8%
     - 0
   * - M4
     - 14.1%
     - 0
   * - M5
     - 7.8%
     - 0
   * - M6
     - 6.9%
     - 0
   * - M7
     - 0.6%
     - 0

The wire length was 514,191 um over 74,565 nets, 1,147 of them clock nets. The unbuffered
``scan_en`` net reaches 8,856 pins, which the router warns about.

With global route parasitics, repair_design fixed one slew violation with two buffers.
Setup repair then started from 80 failing endpoints at -32 ps in the two-corner session
and swapped seven cells to a faster threshold voltage; hold repair found 238 endpoints,
inserted 32 buffers and again stopped with endpoints left (RSZ-0064).

The step then spent 17 minutes in antenna repair without output (the kit has no diode
cell, GRT-0246) and was stopped, so no global-route database was written and the repaired
timing at global route was not reported. flow/cts.mk now skips that repair. Detailed
routing was not started.

Next steps
----------

- Measure the divided clocks' path ahead of their trees and shorten it, then balance from
  one-corner figures; clk_h and clk_q must come down by about 50 ps before the clk_ln
  window exists.
- Give the second link FIFO's write clock a later tap.
- Time the scan inputs of chains that start in a divided clock against that clock, and
  buffer ``scan_en``.
- Run global routing again with antenna repair skipped, report the tree from its guides
  (flow/clock_report.tcl has a CLOCK_GUIDES option for that, not yet tried), and start
  detailed routing once setup holds
  there.
