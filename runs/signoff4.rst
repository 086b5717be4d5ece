=============================================
signoff4: make signoff uninterrupted on 7b7c201
=============================================

``make signoff NUM_CORES=12`` ran on a clean checkout of commit 7b7c201 from 00:12:42 UTC on
2026-12-25, with an empty build folder, and ended at 03:32:12 with exit status 0: 3 h 19 min for
synthesis to GDS, the project's own checks and their failing cases, and the whole ``signoff
run`` in func and shift mode. Nothing was restarted or continued by hand. Over run signoff3 the
checkout differs only in the pending list and in documents, so the run repeats signoff3 from
a clean start on one commit.

The run repeats signoff3 exactly at the same thread count: the global-route database, the final
DEF and the final netlist have the same MD5 sums in both runs (the GDS differs only in its
header), wire length and vias are equal, the hold-buffer counts of every repair session are
equal (762 and 781 in shift mode after the tree, 120 and 2 after global route), and
``flow/layout_picture.py`` on this run's GDS wrote a file identical to ``runs/signoff3.png``.
The inter-domain skew report of this run is the same as ``runs/clock_skew_signoff3.txt`` but for
the build path in its header.

Stages
------

.. list-table:: Stage times on 12 threads (from the result files' times)
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 8 min 50 s
     - 70,483 cells
   * - floorplan, macros, taps, grid
     - 2 min 50 s
     - die 178.548 x 143.638 um as fixed
   * - global placement, scan stitching, detailed placement
     - 13 min 55 s
     -
   * - tree
     - 8 min 25 s
     -
   * - repair after the tree, five sessions
     - 15 min 40 s
     - 762 and 781 hold buffers in shift mode (SS, FF)
   * - global route and its repair sessions
     - 26 min 40 s
     - no overflow; 120 and 2 further hold buffers
   * - detailed route
     - 1 h 28 min
     - 0 violations, 390,494 um, 783,441 vias
   * - ECO, fill, final report, GDS
     - 9 min 35 s
     -
   * - sign-off run and own checks, side by side
     - 25 min 25 s
     - SIGNOFF OPEN; own checks 5 of 5, failing cases 5 of 5

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN cheonan_css (not signed off): 26 passed; open: rtl, sdc; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   OPEN  sdc          19 of 23 items passed, 1096 s
   OPEN  rtl          6 of 7 items passed, 1300 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   own checks: 5 passed, 0 failed
   own checks on damaged inputs: 5 passed, 0 failed

Every check that failed is on the pending list: rtl on its random runs, and sdc on the scan
ports in func mode and every port in shift mode, which the locked limits give no budget. The
record item wrote ``runs/signoff.csv``, whose content equals the committed file.

.. list-table:: Figures (equal to signoff3's)
   :header-rows: 1

   * - Figure
     - signoff4
   * - setup slack func SS / TT / FF
     - +34 / +256 / +310 ps
   * - hold slack func SS / TT / FF
     - +4.9 / +12 / +6.5 ps
   * - setup / hold slack shift SS / TT / FF
     - +778 / +829 / +858 ps, +1.4 / +5.9 / +6.5 ps
   * - static IR drop, worst rail
     - 2.16% (VSS), 15.1 mV
   * - power (workload)
     - 70.9 mW, 52.3 mW in the macros
   * - insertion SS clk_ln / clk_h / clk_q
     - 331 / 381 / 377 ps
   * - skew SS clk_ln / clk_h / clk_q
     - 11 / 57 / 38 ps
   * - utilization, SLVT share
     - 53.6%, 3.1%
   * - synthesized cells, cells in the final layout, registers
     - 70,483, 77,220, 8,932

The rtl random runs
-------------------

The rtl check again proved all outputs, all macro inputs and 8,935 of 8,945 registers equal to
the RTL, left 10 points undecided, and its 64 random runs found the same 465 differences, the
first in cycle 0 on the deskew buffers' ``ren_in`` and a decoder syndrome register. Two reruns of
``signoff run --only rtl`` on scratch copies, kept out of the repository, tested two suspects:

- The macro models' contents and read data started at zero (an ``initial`` block in each model
  of ``tb/macros``), on the signoff3 layout: the same 465 differences. The macros' start state
  is not the cause.
- Synthesis turning the small register arrays into plain registers before Yosys's ``synth``
  (``proc -norom``, ``bmuxmap``, ``memory -norom -nordff`` in the canonicalize hook), checked on
  the placed database of that synthesis. The netlist then loses the copy of ``read_set`` that
  each decoder's result-set array took when ``memory_dff`` merged the register into its read
  port (4 of the 76 registers without an RTL name; the other 72, 18 in each solver, keep no
  name either way). The random runs found 372 differences, the first again ``ren_in`` in cycle 0.
  The rtl check on run signoff4's placed database, run the same way, gave the 465 differences
  of the final layout, so the placed database stands in for the final one in this check.

The cause is not found. The next suspects are the 72 solver registers that have no RTL name
and the divided clocks' start phase in the random runs.
