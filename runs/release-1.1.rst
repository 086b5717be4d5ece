================================================================
release-1.1: a clean checkout, make signoff with --release
================================================================

The run was made on this machine in two parts, in one fresh clone of the repository, which had
no ``build`` folder when it began (the flow makes an empty one), with an empty ``HOME``:

1. From 17:14:57 UTC on 2026-12-26 the clone stood at commit 39b92a2 and ran ``make final
   handoff NUM_CORES=12``. Its base stages, from synthesis to the final report and GDS, ended
   at 20:17:01 (the final stage's stamp), and that make was then ended before its hand-off
   views, since the second part makes them again.
2. At 20:17:06 the clone was brought to commit c2a6f6a (``git pull --ff-only``, a clean tree),
   and ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` ran from there: every base stage
   reported its inputs unchanged, and the target made the hand-off views, built the ECO
   (``make eco1``) and its views, and ran both sign-offs with ``--release`` side by side with
   both sets of the project's own checks.

Commit c2a6f6a differs from 39b92a2 in the ECO's routing stage (``eco/eco.mk``, the new
``eco/eco1_corner_fix.py`` and ``eco/eco1_corner_check.tcl``), documents and records; no input
of a base stage changed, which the stages' stamps confirm, as they compare the inputs' content.
The split let the base layout's detailed routing run with nothing heavy beside it, since on
this machine (47 GB, no swap) it cannot share the memory with a sign-off run, and let the ECO's
corner fix, written while the base was building, be part of the run.

The base layout of the clone equals release 1.0's: all 33 databases of its results folder have
the MD5 sums of this checkout's build, which holds release 1.0's final database
(``6_final.odb`` ecb3a7f9bd454ff32baaa55ef83cefcb, ``6_final.def``
b5be68db3daedabc07ef6abee852bf97, ``6_final.v`` 988ea59e486afc920f566d96cc28c733).

Verdicts
--------

``signoff run signoff/cheonan_css.toml --release``, release 1.0's configuration on the frozen
database:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   PASS  rebuilt      9 of 9 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  bench        17 of 17 items passed, 101 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 593 s
   PASS  crossings    7 of 7 items passed, 938 s
   PASS  gatesim      22 of 22 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  electrical   13 of 13 items passed, 1101 s
   PASS  parasitics   3 of 3 items passed, 1111 s
   PASS  slack        36 of 36 items passed, 1115 s
   PASS  corners      11 of 11 items passed, 1115 s
   PASS  power        6 of 6 items passed, 1146 s
   PASS  macros       19 of 19 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1580 s
   PASS  exceptions   3 of 3 items passed, 1672 s
   PASS  constrained  19 of 19 items passed, 1672 s
   PASS  clocks       22 of 22 items passed, 1672 s
   PASS  sdc          23 of 23 items passed, 1672 s
   PASS  routing      5 of 5 items passed, 1776 s
   PASS  rtl          7 of 7 items passed, 2545 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 616 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cheonan_css: 30 passed; not applicable: lock, frozen, antenna, levels

``signoff run signoff/cheonan_css_eco1.toml --release``, change 1's configuration on the ECO's
database:

.. code-block:: text

   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   PASS  rebuilt      9 of 9 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 73 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  structure    6 of 6 items passed, 114 s
   PASS  bench        18 of 18 items passed, 133 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  frozen       5 of 5 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  crossings    7 of 7 items passed, 975 s
   PASS  gatesim      24 of 24 items passed, 1041 s
   PASS  mutants      2 of 2 items passed, 1045 s
   PASS  electrical   13 of 13 items passed, 1066 s
   PASS  parasitics   3 of 3 items passed, 1069 s
   PASS  slack        36 of 36 items passed, 1075 s
   PASS  corners      11 of 11 items passed, 1076 s
   PASS  power        6 of 6 items passed, 1154 s
   PASS  macros       19 of 19 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  clocks       22 of 22 items passed, 1668 s
   PASS  constrained  19 of 19 items passed, 1668 s
   PASS  exceptions   3 of 3 items passed, 1668 s
   PASS  sdc          23 of 23 items passed, 1668 s
   PASS  routing      5 of 5 items passed, 1850 s
   PASS  rtl          7 of 7 items passed, 2525 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 136 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cheonan_css_eco1: 31 passed; not applicable: lock, antenna, levels

``lock`` had nothing to compare in the clone, whose parent folder holds no lock folder (the
tool's words for it are given in brackets above). In this
checkout, whose locked files are those of c2a6f6a, ``signoff run signoff/cheonan_css_eco1.toml
--only lock`` passed (2 of 2 items) after the run.

- frozen (change 1): ports, pins, pin order, outline and placement kept against the release's
  final database; cells_added 22, cells_moved 0, cells_removed 0, cells_resized 0,
  nets_rerouted 67.
- record: both configurations' 17 items within their tolerance of ``runs/signoff.csv``, which
  the run compared and did not write; rebuilt: the committed LEF and Liberty files (release 1.0's
  under ``handoff/``, release 1.1's under ``handoff/eco1``) equal the views just built, 9 of 9
  items each; goals 2 of 2 and 5 of 5; faults 11 of 11 and 5 of 5.
- Worst setup slack at SS +43.0 ps on the frozen database and +42.9 ps on the ECO's, hold
  +2.9 ps on both; 28.27 Gbit/s delivered in the bench; 10,363 um2 of cells before the ECO and
  10,367 after.

The own checks, side by side with the two sign-offs, each set on its configuration's database:

.. code-block:: text

   release 1.0 (make own-all)
     clock check: all passed (func SS, func FF, shift SS, shift FF)
     abstract check: all passed
     hand-off check: 0 failed
     scan shift: 16 of 16 chains pass
     own checks: 8 passed, 0 failed
     own checks on damaged inputs: 9 passed, 0 failed
   release 1.1 (make eco1-own-all, make eco1-floorplan-all)
     clock check: all passed (func SS, func FF, shift SS, shift FF)
     abstract check: all passed
     hand-off check: 0 failed
     scan shift: 16 of 16 chains pass
     scan_en report: every check passed
     own checks: 8 passed, 0 failed
     own checks on damaged inputs: 9 passed, 0 failed
     floorplan and scan check on the ECO: 2 passed, 0 failed

Between the two databases the clock check differs only where change 1 adds registers: clk_q's
insertion is 401 ps over 1,542 registers against 1,536, and the clk_ln to clk_q crossing has 256
register pairs against 254, in the same range (+52 to +69 ps at SS, func). Utilization is 53.8%
on both (10,493.3 um2 of cells against 10,489.6), SLVT 1.9%.

The ECO's result against run eco1-record2
-----------------------------------------

The ECO that this run built is the database of run eco1-record2, which was built in another
checkout with the same stages: its ``6_final.def`` and ``6_final.v`` are the same files, and its
SPEF differs only in its ``*DATE`` line. The ``.odb`` files differ in a few bytes from the
netlist stage on (43 bytes of 230,866,480 in ``eco1_1_netlist.odb``; the same size throughout),
and ``6_final.sdc`` in the order of two derate lines of one macro. The corner fix found the
same 13 markers and added the same 13 patches. The hand-off views, with their sizes in bytes
and SHA-256 sums:

.. code-block:: text

   cheonan_css.v                      14926601  2008fac8d5cd4bc98ac454637b61f2f6bdb4ef5d11e8aec66ca04a2514567c9d
   cheonan_css_power.v                23371342  b3c3570fb159dc642e49a423dd9b994c683d255918c4690b7231b7e7c8b80a0c
   cheonan_css_func.sdc                   5170  cbf2aa0cf851a3aed329ef3d498ac5116ad6c572d8e9b1664d701fd8ebb4b258
   cheonan_css_shift.sdc                  2705  93ff69bcecc425634c5684874e183f9f71dd70469d045697336930c8226cd488
   cheonan_css.def                    92710058  5aa7f4748b5f16e3eba25931ce0d2e937fa93fab85ac06145b3ee8c338a928db
   cheonan_css.gds                   111969846  8a0ccbc35b652ec0ef1641057f37b7edd93604dafdbe8e41a8486ddcb924df98
   cheonan_css_ss.spef               124286184  509503031bf51722e3f553c3fe859af78a149167789a6e879d6a917f31b9bbdc
   cheonan_css.lef                       53967  2c1af9a65a3e047c5ba713a28364b238a82264a5bf79e15f43dd76d3f67c3ff9
   cheonan_css_func_ff_max.lib          234745  7bdf163b6752f034e970101d0357cb07a005157c1effa07cc27b3a0048b4b1e4
   cheonan_css_func_ff_min.lib          234742  61969ff39be8bfa21597aa91d58a1668b6b68f8dc45d461ad2bc7ba5a251dc7a
   cheonan_css_func_ss_max.lib          235675  f58e550eb7fedb9be51067560d80a475cfa0a8e0e08700e4ffa1a37ea76b8558
   cheonan_css_func_ss_min.lib          235675  6ef389dcb7cccecf09eb28a77c3ab07b0a6ec18a906533911ba8beddf4949bbe
   cheonan_css_func_tt_max.lib          234994  d3ef008c4a36a08bc698198ac346109f918a2a13a302ddf20cf1e48b1c4fc581
   cheonan_css_func_tt_min.lib          234981  4d7edea6c6fa942e0a8db7286b604c487a534e812788bfa29c251ce1febc8079
   cheonan_css_shift_ss_max.lib         236052  d8e46aa3f4ce280d15a8cfade0dd3eda4c4e5fdf5dfba863c30c1b03b9b72559
   cheonan_css_shift_ss_min.lib         236045  9cab588291c3c41e782ca8f56cb5561cb6deff6b684f3f725280573763bb303c

The LEF is release 1.0's, and the eight Liberty files equal those under ``handoff/eco1``. The
three SPEF files are one file under three names, as at release 1.0. The release 1.0 views that
the same run wrote into ``build/handoff`` equal those under ``handoff/``, and
``handoff/clock_skew.txt`` equals the run's inter-domain skew report of the frozen database.

Stages
------

.. list-table:: Stage times (from the result files' times); base on 12 threads, ECO stages on
   four, its detailed routing on ten
   :header-rows: 1

   * - Stage
     - Wall time
   * - base: synthesis to the repair after the tree
     - 1 h 06 min (17:14:57 to 18:20:56)
   * - base: global route and its repair sessions
     - 25 min 36 s (to 18:46:32)
   * - base: detailed route
     - 1 h 24 min 09 s (18:46:32 to 20:10:41), while the own checks of run eco1-record2 ran in
       the other checkout until 19:47
   * - base: ECO orientation stage, fill, final report, GDS
     - 6 min 20 s (to 20:17:01)
   * - hand-off views of release 1.0
     - 8 min (20:17:06 to 20:25:15)
   * - ECO: patched copy, synthesis, list
     - 5 min 47 s (to 20:31:02, with the netlist stage)
   * - ECO: five hold sessions
     - 11 min 03 s (to 20:42:05)
   * - ECO: routing stage with the corner fix, fill
     - 10 min 25 s (to 20:52:30)
   * - ECO: final report, GDS, hand-off views
     - 14 min 41 s (to 21:07:11)
   * - both sign-offs and both sets of own checks, side by side
     - 53 min (21:07:11 to 22:00:07)

Records of this run
-------------------

This file, the release 1.1 rows of ``runs/runs.csv``, and the README's figures.
``runs/signoff.csv`` was compared, not written.
