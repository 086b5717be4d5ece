=====================================================
release-1.0: make signoff on 07a5aa1 with --release
=====================================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 07a5aa1
(a fresh clone, its build folder a link to an empty folder) from 20:11:55 UTC on 2026-12-25,
uninterrupted, and ended at 23:30:30 UTC with exit status 0. The target builds the layout
and the hand-off views, then runs ``signoff run signoff/cheonan_css.toml --release`` side by side
with the project's own checks and their damaged-input cases. Beside it ran only short
comparisons of its result files with run signoff7's (checksums, a KLayout layout comparison, the
divider-phase trace script). The release is named by its commit, 07a5aa1.

Commit 07a5aa1 differs from d30ac5d, the commit of the closing run signoff7, only in records,
documents, the committed hand-off views with their ``[[rebuilt]]`` entries, and the worst-path
report script, which ``make signoff`` does not call (``make worst-paths`` does). The run's
databases are those of run signoff7:

.. code-block:: text

   all 33 databases of the flow's results folder,         same files (MD5)
   6_final.odb among them; 6_final.def, 6_final.v
   6_final.spef                                            differs only in its *DATE line
   6_final.gds                                             differs in time stamps; KLayout's
                                                           LayoutDiff finds the layouts equal
   hand-off LEF and the eight Liberty files                same files as those under handoff/

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  bench        17 of 17 items passed, 77 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  gatesim      22 of 22 items passed, 444 s
   PASS  crossings    7 of 7 items passed, 556 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  electrical   13 of 13 items passed, 587 s
   PASS  drc          3 of 3 items passed, 593 s
   PASS  slack        36 of 36 items passed, 593 s
   PASS  power        6 of 6 items passed, 593 s
   PASS  corners      11 of 11 items passed, 596 s
   PASS  macros       19 of 19 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  exceptions   3 of 3 items passed, 1002 s
   PASS  clocks       22 of 22 items passed, 1002 s
   PASS  constrained  19 of 19 items passed, 1002 s
   PASS  sdc          23 of 23 items passed, 1003 s
   PASS  routing      5 of 5 items passed, 1207 s
   PASS  rtl          7 of 7 items passed, 1822 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 636 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cheonan_css: 31 passed; not applicable: frozen, antenna, levels

The own checks, side by side with the sign-off on the final database:

.. code-block:: text

   clock check: all passed (func SS, func FF, shift SS, shift FF)
   check-clock: 0 failed
   abstract check: all passed
   hand-off check: 0 failed
   scan shift: 16 of 16 chains pass
   scan_en report: every check passed
   own checks: 8 passed, 0 failed
   own checks on damaged inputs: 9 passed, 0 failed

Targets and figures
-------------------

.. list-table:: Targets of the release and the figures of this run
   :header-rows: 1

   * - Target
     - Limit
     - release-1.0
   * - compressed payload delivered, both links
     - at least 27.5 Gbit/s
     - 28.27 Gbit/s (bench, 44,485 cycles)
   * - bench runs, top level and decoder unit
     - all pass
     - 17 of 17 items (bench)
   * - bench on the final netlist
     - all pass
     - 22 of 22 (gatesim)
   * - mutants, all modules / control
     - 85% / 70%
     - 90.0% / 90.0%
   * - line and branch coverage
     - 90%
     - 99.6% / 97.9%
   * - setup slack func, SS / TT / FF
     - no violation
     - +43.0 / +250.3 / +306.8 ps
   * - hold slack func, SS / TT / FF
     - no violation
     - +5.3 / +12.5 / +2.9 ps
   * - setup slack shift, SS / TT / FF
     - no violation
     - +735.4 / +802.5 / +838.9 ps
   * - hold slack shift, SS / TT / FF
     - no violation
     - +19.5 / +15.0 / +2.9 ps
   * - insertion delay at SS, clk_ln / clk_h / clk_q (check-clock)
     - 350 / 420 / 420 ps
     - 341 / 395 / 401 ps
   * - skew within each domain at SS, macro clock pins included (check-clock)
     - 80 ps
     - 8 / 54 / 19 ps
   * - skew at the register crossings, func (handoff/clock_skew.txt)
     - 80 ps
     - -44 to +69 ps at SS, -27 to +66 ps at FF
   * - skew at the register crossings, shift
     - 80 ps
     - -50 to +18 ps at SS, -30 to +26 ps at FF
   * - clock-pin slew at typical
     - 60 ps
     - 56.6 ps
   * - scan chains (check-scan)
     - 16, each returns a shifted pattern
     - 16 of 16, 8,403 flops
   * - detailed route
     - no violation
     - 0, 399,655 um, 797,173 vias
   * - DRC, LVS, grid, routing
     - clean
     - clean (drc 3 of 3, lvs 7 of 7, grid 7 of 7, routing 5 of 5)
   * - static IR drop VDD / VSS
     - 3% per rail
     - 1.49% / 2.17%
   * - power in the workload, macros
     - no limit
     - 70.9 mW, 52.3 mW
   * - die outline (goal)
     - at most 25,650 um2
     - 178.548 x 143.638 um, 25,646 um2
   * - utilization, SLVT share (check-util)
     - SLVT at most 25% of cells
     - 53.8%, 1.9%
   * - synthesized / placed cells
     - at most 100,000 synthesized (locked)
     - 72,123 / 77,898
   * - divider phase, RTL and final netlist
     - clk_h and clk_q rise with clk_ln after reset and after shift
     - every case (runs/divider_phase_release-1.0.txt and .png)
   * - record (runs/signoff.csv)
     - within 2%
     - 17 of 17 items
   * - rebuilt (committed LEF and Liberty files)
     - equal to the built views
     - 9 of 9 items
   * - faults
     - each planted fault caught
     - 11 of 11

Every figure of the sign-off report equals run signoff7's but the RTL simulation's run time,
and the own checks' reports equal run signoff7's but for the build paths that they print.
``make hold-buffers``, run on this build after the sign-off (23:49 to 00:04), counted 5,218 hold
buffers in the ten repair sessions, each session's count and class equal to run signoff7's
(runs/hold_buffers.rst).

Stages
------

.. list-table:: Stage times on 12 threads (from the result files' times)
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 5 min 37 s (20:11:56 to 20:17:33)
   * - floorplan, macros, taps, grid
     - 1 min 44 s
   * - global placement, scan stitching and scan_en tree, detailed placement
     - 11 min 42 s
   * - tree, byte-clock and st_clk shift delay
     - 11 min 02 s
   * - repair after the tree, seven sessions
     - 14 min 23 s
   * - global route and its seven repair sessions
     - 22 min 02 s
   * - detailed route
     - 1 h 16 min 48 s (21:18:26 to 22:35:14)
   * - ECO, fill, final report, GDS
     - 6 min 31 s
   * - hand-off views
     - 7 min 33 s (22:41:45 to 22:49:18)
   * - sign-off run and own checks, side by side
     - 41 min (22:49:18 to 23:30:30); the own checks ended at 23:24:36

Hand-off files
--------------

The views that ``make handoff`` wrote into ``build/handoff``, with their sizes in bytes and
SHA-256 sums (``sha256sum``). The LEF and the Liberty files are also committed under
``handoff/`` and equal these; the rest stay built files, since the project commits no netlist
or layout data. ASAP7 has one set of extraction rules, so the three SPEF files are one file
under three names.

.. code-block:: text

   cheonan_css.v                     14921889  546a7114f53ad25b63dfe1820f893c27358317808cde26dfb7a45418702b45bd
   cheonan_css_power.v               23366958  25544a4e9e688fc31da4c157eceb0999f51c049145294236f719a8f79c48ae61
   cheonan_css_func.sdc                  5170  cbf2aa0cf851a3aed329ef3d498ac5116ad6c572d8e9b1664d701fd8ebb4b258
   cheonan_css_shift.sdc                 2705  93ff69bcecc425634c5684874e183f9f71dd70469d045697336930c8226cd488
   cheonan_css.def                   92666480  4af3112b42a2ae901796c1ad512600ca5f98f12b58fe4258ec012369e0ffdc01
   cheonan_css.gds                  111909062  543a7fe6c3ead7a1cc7426f7027d4d9478dd6f7a0a83811e43d0314ed754e424
   cheonan_css_ss.spef              124194309  5d76a99f99bb55161bb9d371e6f7192d15acbd2c92dee4f54f12d77328487fb7
   cheonan_css_tt.spef              124194309  5d76a99f99bb55161bb9d371e6f7192d15acbd2c92dee4f54f12d77328487fb7
   cheonan_css_ff.spef              124194309  5d76a99f99bb55161bb9d371e6f7192d15acbd2c92dee4f54f12d77328487fb7
   cheonan_css.lef                      53967  2c1af9a65a3e047c5ba713a28364b238a82264a5bf79e15f43dd76d3f67c3ff9
   cheonan_css_func_ff_max.lib         234741  5996908eb5a4f40598e1194b690f125025871300797540d44fca3e5bdaf8f0a9
   cheonan_css_func_ff_min.lib         234738  a4942a3d56cc0034c4e0ec9354807267fa8d67bfa4af59fbf8c3ada0e075e09d
   cheonan_css_func_ss_max.lib         235675  eb9e207906e5f2c6e05779949ade871eb9edca36e51541bcf3e45f782115777f
   cheonan_css_func_ss_min.lib         235675  ebaaacb06eee95515c5c5cbe96658765effee3ab618a6383dbee3ed02882a11e
   cheonan_css_func_tt_max.lib         234991  0d0f66ebcd968aee787344289d956c4febc6654f5a54d0192d494c659d652fd8
   cheonan_css_func_tt_min.lib         234978  e62a80fdd6020968ac5327c6222520815fb359825af5566e4d7e11f74c699fc0
   cheonan_css_shift_ss_max.lib        236052  54e97a51a448a672052ba8387a91de8e381eb65baf2973e58b127fa22d5d864b
   cheonan_css_shift_ss_min.lib        236045  84b98d1eb7aa0d8010d351d50fae88195257a2bb126b8ca95ca6872b7a022518

Records of this run
-------------------

This file, the release rows of ``runs/runs.csv``, and the README's figures. ``runs/signoff.csv``
was compared, not written.
