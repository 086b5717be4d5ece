======================================================
signoff5: make signoff on 57cec00, the one-pass parser
======================================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 57cec00
from 08:55:44 UTC on 2026-12-25 with an empty build folder and ended at about 12:41 with exit
status 2: SIGNOFF FAIL. Over run signoff4 the checkout carries the synthesis without merged
read-port registers (40187c0), the one-pass parser and its steering changes (c321fca), the
amended locked limits, the scan_en tree, the byte clocks' shift-mode delay, the layout pictures
and the new own checks and faults. A first start on 003c953 was stopped during the tree step by
hand, since bench cases and faults had landed since, and this run began afresh.

Most checks failed for one cause in the flow: the scan_en tree named each buffer's output net
like the buffer itself. The final netlist then declared ``scan_en_tree_0_0`` as a wire and as a
cell, and the SPEF gave pins of nets that the reader took for instances:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 26 s
           error run: yosys exited with 1: .../layout/final.v:87561: ERROR: Cannot add cell
           `\scan_en_tree_0_0' because a signal with the same name was already created at
           .../layout/final.v:1824.7-1824.23!
   FAIL  parasitics   0 of 3 items passed, 430 s
           fail SS: 293 of 77780 loaded nets have no or partial parasitics (unrouted or open?):
           scan_en_tree_3_115, scan_en_tree_3_88, ...
   FAIL  1001 warnings of missing routes or unknown pins in the parasitics     (check-clock)

The same error stopped gatesim, equiv, structure, crossings, power and ir, the own checks
check-clock, check-scan and check-divider-netlist, and four faults, which need a passing clean
copy. A fifth fault (slvt_swapped) and check-util-bad stopped because odb refuses to change the
master of a dont-touch cell, and the tree's buffers are dont-touch. The scan_en report passed
on the same SPEF because it did not count the warnings, and read the tree's nets as ideal
(a 3.4 ps spread).

.. code-block:: text

   SIGNOFF FAIL cheonan_css (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, slack, faults; not applicable: frozen, antenna, rebuilt,
   levels, record
   FAIL  slack        34 of 36 items passed, 433 s
           fail hold/shift/SS: -0.032717 ns (at least 0), scan_in[14] to
           u_out_a/out_data[4]$_SDFFCE_PP0P_/SI; 4 of 18111 endpoints miss, by 0.06506 ns in all
           fail hold/shift/TT: -0.003335 ns (at least 0), scan_in[14] to
           u_out_a/out_data[4]$_SDFFCE_PP0P_/SI; 1 of 18111 endpoints miss, by 0.003335 ns in all
   own checks: 4 passed, 3 failed; on damaged inputs: 5 passed, 3 failed

The second cause is shift-mode input hold at the byte-clock registers. The tree step delays the
byte clocks' test leg with a chain of BUFx2 cells until their registers reach the mean test_clk
arrival at SS with placement parasitics (545 ps). After routing, the clk_h tree below the root
mux, whose delay is mostly wire, came out faster than the estimate, while the cell chain did
not. In sign-off the clk_dsa registers stood about 77 ps past the reference register at SS, and
``scan_in[14]``, whose tester budget starts at that reference with a minimum of 0, missed hold
by 33 ps although the repair after global routing had left it at +10.5 ps:

.. code-block:: text

   0.4185 ^ u_merge/lane_tags[7]$_DFFE_PP_/CLK (reference register, early)
   0.5203 v u_out_a/out_data[4]$_SDFFCE_PP0P_/SI (data arrival)
   0.2523 ^ shiftdelay_clk_dsa_0/Y ... 0.4290 ^ shiftdelay_clk_dsa_7/Y
   0.5429 ^ u_out_a/out_data[4]$_SDFFCE_PP0P_/CLK (capture, late)
   -0.0327   slack (VIOLATED)

Checks on the same layout with the nets renamed
-----------------------------------------------

To learn what the naming hid, a scratch copy of the final database had the 293 tree nets
renamed (``_net`` appended, nothing else changed) and ``signoff run --only rtl, structure,
crossings, equiv, power, ir, gatesim, parasitics, slack, clocks`` ran on it with the run's
netlist and GDS. Rtl (7 of 7), structure, equiv, crossings, gatesim (22 of 22, the final
netlist included), parasitics, power, ir and clocks passed there; slack failed as above. The rtl
check left 520 of 27,330 compare points to its 20,000 random cycles (the link A builder's CRC
register among them), against 10 in the earlier synthesis. This is no sign-off of the run;
it shows that nothing else stood behind the errors.

Other findings
--------------

Shift-mode hold at FF after the tree repair stood at -7.1 ps on ``st_clk``, which the repair
cannot buffer because it is a clock. The functional balancing had put the port buffer 10 ps past
the divided clocks' means, short of the test_clk mean with the derates counted. Global-route
repair left -2.7 ps, and sign-off read +3.1 ps on st_clk at FF.

On this run's tree the byte-clock balancing was also tried at both corners: the shift-mode
hold sessions then took 29 and 16 buffers instead of 4 and 310, but the registers stood 85 ps
past the mean at SS, which would deepen the input-hold miss above, so it was taken back.

Fixes after the run
-------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
     - Shown on
   * - tree nets named like their buffers
     - ``flow/scan_en_tree.tcl`` names each net ``<buffer>_net`` (51ab911)
     - a renamed copy of this run's database, above
   * - the scan_en report passed on a SPEF that missed the tree
     - it fails on any SPEF warning (9185610)
     - this run's database: ``FAIL 1001 warnings of unknown nets or pins``
   * - SLVT swap case on dont-touch cells
     - the case passes over them (f4e09c1)
     - this run's database: 135,496 swaps, no error
   * - st_clk short of shift-mode hold at FF
     - the tree step delays st_clk in shift mode until its hold slack is 10 ps at SS and FF
       (07306c8)
     - this run's tree: two stages, +17.0 ps at FF, +10.0 ps after repair

The byte-clock input-hold miss is narrowed, not closed. The shift-mode session of the tree step
read the tree's wires with the platform's clock estimate, and the tree build with M5's. With
M5's (abf1aa4) the mean reads 502 ps at SS on this run's tree instead of 545 ps, against 450 ps
after routing, the byte clocks take 7 and 8 stages instead of 8 and 9, and the shift-mode hold
sessions after the tree take 0 and 206 buffers instead of 4 and 310. The registers may still
stand about 45 ps past the routed mean. A hold repair on the routed database with extracted
parasitics, as a scripted stage, would close it; it has not been written.

Stages
------

.. list-table:: Stage times on 12 threads (from the result files' times)
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 8 min 03 s
     - 72,123 cells
   * - floorplan, macros, taps, grid
     - 2 min 25 s
     -
   * - global placement, scan stitching and scan_en tree, detailed placement
     - 18 min 13 s
     -
   * - tree, byte-clock and st_clk shift delay
     - 14 min 13 s
     -
   * - repair after the tree, five sessions
     - 15 min 17 s
     - 4,487 hold buffers func FF; 4 and 310 in shift mode (SS, FF)
   * - global route and its repair sessions
     - 25 min 18 s
     - no overflow; 103, 9 and 0 further hold buffers
   * - detailed route
     - 1 h 47 min
     - 0 violations, 398,887 um, 795,376 vias
   * - ECO, fill, final report, GDS, pictures
     - 8 min 16 s
     -
   * - sign-off run and own checks, side by side
     - about 26 min
     - SIGNOFF FAIL

Detailed route ran beside other jobs on the machine and took 19 minutes longer than in
signoff4.

Figures
-------

.. list-table:: Figures of the sign-off run (SS, TT, FF where three are given)
   :header-rows: 1

   * - Figure
     - signoff5
     - signoff4
   * - setup slack func
     - +43 / +251 / +306 ps
     - +34 / +256 / +310 ps
   * - hold slack func
     - +22.4 / +12.4 / +3.0 ps
     - +4.9 / +12 / +6.5 ps
   * - setup slack shift, SS
     - +793 ps
     - +778 ps
   * - hold slack shift
     - -32.7 / -3.3 / +3.0 ps
     - +1.4 / +6 / +7 ps
   * - clock insertion at SS, clk_ln / clk_h / clk_q (sign-off figures)
     - 340 / 395 / 401 ps
     - 330 / 381 / 377 ps
   * - clock-pin slew
     - 55.1 ps
     - 50.6 ps
   * - detailed route
     - 0 violations, 398,887 um, 795,376 vias
     - 0, 390,494 um, 783,441 vias
   * - synthesized / placed cells
     - 72,123 / 77,593
     - 70,483 / 77,220
   * - hold buffers, all sessions
     - 4,913
     - 6,346
   * - SLVT share, utilization (check-util)
     - 1.9%, 53.7%
     - 3.1%, 53.6%
   * - coverage lines / branches
     - 99.6% / 97.9%
     - 99.4% / 97.5%
   * - mutants all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - bench
     - 11 runs pass, 28.27 Gbit/s
     - 9 runs pass, 28.27 Gbit/s

The record item wrote ``runs/signoff.csv`` in the run's checkout. That file is not committed:
it holds a failing hold slack, and the record is renewed on a run that passes.

.. list-table:: Hold buffers of this run by session and endpoint class (``make hold-buffers``)
   :header-rows: 1

   * - Session
     - Buffers
     - Macro input
     - Crossing
     - Link output
     - Scan hop
     - Other
   * - after the tree, func FF
     - 4,487
     - 986
     - 1,387
     - 0
     - 1,862
     - 252
   * - after the tree, shift SS
     - 4
     - 0
     - 0
     - 0
     - 1
     - 3
   * - after the tree, shift FF
     - 310
     - 1
     - 0
     - 282
     - 7
     - 20
   * - after global route, func FF
     - 103
     - 26
     - 0
     - 0
     - 71
     - 6
   * - after global route, shift SS
     - 9
     - 0
     - 0
     - 0
     - 3
     - 6
   * - after global route, shift FF
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 4,913
     - 1,013
     - 1,387
     - 282
     - 1,944
     - 287

Not run or not judged: the own checks that read the netlist or the SPEF (check-clock,
check-scan, check-divider-netlist) gave no valid figures; ``make worst-paths`` stopped on the
same SPEF warnings. The clock-gate enables from clk_q read -120 to -92 ps at SS in check-clock's
report before it failed on the warnings.
