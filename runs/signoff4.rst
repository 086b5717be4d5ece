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

A third rerun found the cause. With the canonicalize hook of synthesis also running ``opt``,
``wreduce``, ``peepopt`` and ``bmuxmap`` ahead of the memory pass, the solvers' constant tables no
longer become ROMs either, and the netlist keeps no register without an RTL name (8,856
registers, against 8,932 with 76 unnamed). ``signoff run --only rtl,equiv`` and ``--only
size,gatesim,structure,crossings`` on a scratch copy whose ``[files] odb`` named the placed
database of that synthesis gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 58 s
   FAIL  rtl          7 of 8 items passed, 1457 s
         fail pending/random: nothing fails under the pending row cheonan_css:rtl:random: remove the row
         note: not a full proof: 10 of 28446 compare points rest on 20000 random cycles
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  crossings    7 of 7 items passed, 200 s
   PASS  gatesim      18 of 18 items passed, 279 s

The random runs found no difference, so the differences came with the registers that synthesis
had merged into memory read ports: the random runs evidently do not start them equal to their
RTL partners, as the proof takes them. The hook change is committed (40187c0), and the
rtl random row has left the pending list. The 10 undecided points still rest on the random
runs, which now pass.

The same synthesis gave 71,108 cells (70,483 before) and 13,584 um2 (13,555). At placement
(``make timing``, ideal clocks, SS) the worst setup slack was +10 ps on clk_h (a decoder's error
counter; +62 ps in signoff4), +170 ps on clk_ln (+144) and +241 ps on clk_q (+209). After the
tree and its repair sessions the last session's report gave setup +6.9 ps and hold +1.4 ps
(signoff4: +8.9 and +8.8 ps), with
4,189 hold buffers at FF in func mode and 505 and 543 in shift mode (signoff4: 4,681, 762 and
781).

The same checkout (e556150 with the hook lines that 40187c0 committed) was taken on through
global route at 12 threads: no overflow, 513,925 um (519,258 in signoff4), and after the last
repair session setup +1.65 ps and hold +2.0 ps (signoff4: +2.8 and +10.2 ps), with 254 further
hold buffers at FF and 9 and 29 in shift mode (signoff4: 120, 2 and 0). In all, 5,529 hold
buffers against 6,346. Detailed routing was stopped as it began: a whole ``make signoff`` on
the new synthesis is still to run.
