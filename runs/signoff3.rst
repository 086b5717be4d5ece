==========================================
signoff3: power grid, slew and RTL fixes
==========================================

``make signoff NUM_CORES=12`` ran on a clean checkout of commit 94c49af from 19:37 UTC. Over run
signoff2 it has packed lane arrays in the lane merge (the rtl check's register fault), a die and
core outline fixed at the RTL freeze's, the power grid of runs/ir_grid.rst (2 um M8 and M9
straps at 6 um, M7 at 5.4 um, M5 straps over each macro at 1.08 um) with the bump sources of
that grid, and slew and capacitance repair with a 5% margin in every functional repair session.

The tree stage stopped at once on its post-tree hook:

.. code-block:: text

   [ERROR ODB-0360] Attempt to change the orientation of LOCKED instance u_clock_gen/u_q_mux/u_and_or
   Error: cts.tcl, 90 ODB-0360

The hook before the tree locks the bypass muxes beside their divider registers. The tree's
legalization had flipped the clk_q divider register into a row of the other orientation, and
odb refuses to turn a locked cell. The hook now unlocks the mux before it turns and moves it
(db19aa1). The checkout was brought to db19aa1 and ``make signoff`` went on from the tree
stage at 20:19; synthesis, floorplan and placement kept their stamps, since none of their inputs
changed. ``make bumps`` on this run's floorplan gave exactly the committed ``[power]`` sources.

The GDS was written at about 22:30, and the sign-off run and the own checks ended at 23:02.

Stages
------

.. list-table:: Stage times on 12 threads
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 6 min 30 s
     - 70,483 cells
   * - floorplan, macros, taps, grid
     - about 2 min
     - die 178.548 x 143.638 um as fixed
   * - global placement, scan stitching, detailed placement
     - about 12 min
     -
   * - tree
     - 7 min 10 s
     - no cell turned by the ECO stage afterwards
   * - repair after the tree, five sessions
     - about 20 min
     - 3 buffers for slew, 4,681 hold buffers (func FF), 762 and 781 (shift SS and FF)
   * - global route and its five repair sessions
     - about 25 min
     - no overflow, 519,258 um; 120 further hold buffers
   * - detailed route
     - 1 h 36 min
     - 0 violations after 7 iterations (23,851 after the first), 29 GB
   * - ECO, fill, final report, GDS
     - about 12 min
     - 32 port nets renamed, no net routed again
   * - sign-off run and own checks, side by side
     - 33 min
     -

Sign-off
--------

The whole ``signoff run`` in func and shift mode ended:

.. code-block:: text

   SIGNOFF FAIL cheonan_css (not signed off): 24 passed; failed: rtl, ir, electrical, record; open: sdc
   PASS  ir: drop/VDD 1.4881 % (at most 3), 10.4 mV at u_deskew/gen_lane[3].u_buffer/u_regfile
   PASS  ir: drop/VSS 2.1551 % (at most 3), 15.1 mV at u_deskew/gen_lane[3].u_buffer/u_regfile
   fail  pending/drop/VDD: nothing fails under the pending row cheonan_css:ir:drop/VDD: remove the row
   fail  random: 465 differences from the RTL in 64 random runs of 20000 cycles:
         u_deskew.gen_lane[3].u_buffer.u_regfile/ren_in in cycle 0, ...

Of the checks that failed, ir, electrical and record failed only on pending rows that nothing
matched any more: static IR, the fast-corner slew and the record now pass, and the rows were
removed. ``signoff run --only ir,electrical,record`` on the same layout with the new pending list then
passed ir (2 of 2 items) and electrical (13 of 13). Its record item ended in an error ("the
checks that ran gave no figure"), since it needs the figures of a whole run. The rtl check now proves 8,935 of 8,945 registers' next states, all 220 outputs and all
1,596 macro inputs equal to the RTL, where signoff2 had 219 registers different. Its 10 undecided
points (the four gearboxes' ``fill[0]`` and ``fill[1]``, ``pending_ok_q`` and ``pps_reject`` of
the parser) rest on 64 random runs, and these found 465 differences, the first in cycle 0 on
points that the proof calls equal. The cause was not traced in this run, and the item is a
pending row. sdc stays open on the locked limits' missing port budgets.

.. list-table:: Signoff2 and signoff3
   :header-rows: 1

   * - Figure
     - signoff2
     - signoff3
   * - static IR drop, VDD / VSS
     - 7.40% / 7.66%
     - 1.49% / 2.16%
   * - worst slew at FF
     - 321.4 ps (5 pins over 320)
     - 261.2 ps
   * - rtl registers different / undecided
     - 219 / 588
     - 0 / 10
   * - setup slack func SS / TT / FF
     - +64 / +203 / +259 ps
     - +34 / +256 / +310 ps
   * - hold slack func SS / TT / FF
     - +3 / +10 / +4 ps
     - +5 / +12 / +7 ps
   * - setup / hold slack shift, SS
     - +768 / +4 ps
     - +778 / +1.4 ps
   * - synthesized / placed cells
     - 70,142 / 76,718
     - 70,483 / 77,220
   * - wire length, vias
     - 389,053 um, 777,140
     - 390,494 um, 783,441
   * - power (workload)
     - 70.9 mW
     - 70.9 mW

The worst func setup path at SS, +34 ps, runs from the phase register
``u_clock_gen/h_phase`` to a clock gate enable in the steering banks.

Own checks
----------

All five own checks passed, and each damaged-input twin failed as it must (5 of 5).

- check-clock at SS: insertion 331 / 381 / 377 ps on clk_ln / clk_h / clk_q (limits 350 / 420
  / 420), skew 11 / 57 / 38 ps. Crossing skew -35 to 66 ps at SS and -23 to 62 ps at FF in
  func mode (runs/clock_skew_signoff3.txt).
- check-scan: 16 of 16 chains return the pattern.
- check-util: utilization 53.6%, SLVT share 3.1%.
- check-fourstate and check-divider passed.

Not run or open
---------------

- The rtl check's random runs (above).
- The locked limits' port budgets for scan ports and shift mode (sdc).
- ``make signoff`` was again not uninterrupted on one commit: it went on from the tree stage on
  db19aa1.
