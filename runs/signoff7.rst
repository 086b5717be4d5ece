==================================================
signoff7: make signoff on d30ac5d, the closing run
==================================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit d30ac5d
(a fresh clone, its build folder a link to an empty folder) from 15:16:40 UTC on 2026-12-25,
uninterrupted, and ended at 19:02 UTC with exit status 0. Over run signoff5 the checkout
carries the scan_en tree's renamed nets (51ab911), the st_clk shift-mode delay and the M5 clock
wire estimate of the tree step, the shift-mode repair sessions' 60 ps input-hold margin
(a4a4a71, runs/signoff6.rst), and functional hold repair at SS and TT besides FF (d30ac5d).
Beside it ran, on 2 to 3 threads each: the two new repair sessions on run signoff6's database
(15:17 to 15:30), and the project's own reports on this run's session databases (``make
hold-buffers``, 16:58 to 17:22) and on its final database (``make worst-paths``), which read
them only.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  bench        17 of 17 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  gatesim      22 of 22 items passed, 319 s
   PASS  crossings    7 of 7 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 377 s
   PASS  parasitics   3 of 3 items passed, 642 s
   PASS  electrical   13 of 13 items passed, 642 s
   PASS  power        6 of 6 items passed, 644 s
   PASS  slack        36 of 36 items passed, 646 s
   PASS  drc          3 of 3 items passed, 647 s
   PASS  corners      11 of 11 items passed, 647 s
   PASS  macros       19 of 19 items passed, 648 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  constrained  19 of 19 items passed, 1056 s
   PASS  exceptions   3 of 3 items passed, 1056 s
   PASS  clocks       22 of 22 items passed, 1056 s
   PASS  sdc          23 of 23 items passed, 1057 s
   PASS  routing      5 of 5 items passed, 1162 s
   PASS  rtl          7 of 7 items passed, 1904 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 699 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cheonan_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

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

Figures
-------

.. list-table:: Figures of the sign-off run, with run signoff5 for comparison
   :header-rows: 1

   * - Figure
     - signoff7
     - signoff5
   * - setup slack func, SS / TT / FF
     - +43.0 / +250.3 / +306.8 ps
     - +42.8 / +251.5 / +306.0 ps
   * - hold slack func, SS / TT / FF
     - +5.3 / +12.5 / +2.9 ps
     - +22.4 / +12.4 / +3.0 ps
   * - setup slack shift, SS / TT / FF
     - +735.4 / +802.5 / +838.9 ps
     - +793.0 / +839.5 / +864.9 ps
   * - hold slack shift, SS / TT / FF
     - +19.5 / +15.0 / +2.9 ps
     - -32.7 / -3.3 / +3.0 ps
   * - worst hold endpoints
     - SS and TT func: ``st_lost_b_count[1]``; FF func and shift: ``u_decoder3`` codeword
       buffer ``waddr_in[2]``
     - ``scan_in[14]`` into ``u_out_a/out_data[4]`` SI (shift SS)
   * - insertion at SS, clk_ln / clk_h / clk_q (check-clock)
     - 341 / 395 / 401 ps
     - 340 / 395 / 401 ps (sign-off's means)
   * - skew within clk_ln / clk_h / clk_q at SS, macro clock pins included
     - 8 / 54 / 19 ps
     - not measured (check-clock stopped)
   * - detailed route
     - 0 violations, 399,655 um, 797,173 vias
     - 0, 398,887 um, 795,376 vias
   * - placed cells, utilization, SLVT share (check-util)
     - 77,898, 53.8%, 1.9%
     - 77,593, 53.7%, 1.9%
   * - hold buffers, all sessions
     - 5,218
     - 4,913
   * - static IR drop VDD / VSS
     - 1.49% / 2.17%
     - not measured (stopped)
   * - power in the workload, macros
     - 70.9 mW, 52.3 mW
     - 70.9 mW, 52.3 mW (signoff4)
   * - clock-pin slew at typical
     - 56.6 ps
     - 55.1 ps
   * - coverage lines / branches, mutants all / control
     - 99.6% / 97.9%, 90.0% / 90.0%
     - the same

Functional hold at SS stands at +5.3 ps on a status output, against +22.4 ps in run signoff5:
the two st_clk delay stages of the tree step move st_clk 40 ps later in both modes, and the new
slow-corner session held the status outputs to its 10 ps margin on global-route parasitics.
The FF hold figure, +2.9 ps in both modes, is an SRAM write address of decoder 3 against the
macro model's 50 ps hold, behind two hold buffers; the same path read +3.0 ps in run signoff5.

Stages
------

.. list-table:: Stage times on 12 threads (from the result files' times)
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 5 min 17 s
   * - floorplan, macros, taps, grid
     - 1 min 47 s
   * - global placement, scan stitching and scan_en tree, detailed placement
     - 12 min 01 s
   * - tree, byte-clock and st_clk shift delay
     - 12 min 10 s
   * - repair after the tree, seven sessions
     - 15 min 31 s
   * - global route and its seven repair sessions
     - 23 min 46 s
   * - detailed route
     - 1 h 34 min 42 s
   * - ECO, fill, final report, GDS, pictures
     - 8 min
   * - hand-off views
     - about 7 min
   * - sign-off run and own checks, side by side
     - about 45 min (18:17 to 19:02)

Repair sessions, hold buffers (``make hold-buffers``, runs/hold_buffers.rst): 4,509 func FF,
46 func SS, 0 func TT, 66 shift SS and 500 shift FF after the tree; 96 func FF, 0, 0, 0 and 1
after global routing. The worst paths of each clock are in ``runs/worst_paths_signoff7.txt``.

Records of this run
-------------------

``runs/signoff.csv`` (written by ``--record``), ``handoff/`` (views and the inter-domain skew
report), ``runs/signoff7_macros.png`` and ``runs/signoff7_density.png``,
``runs/worst_paths_signoff7.txt``. The divider-phase trace and waveform of this run were
replaced by those of run release-1.0 (``runs/divider_phase_release-1.0.txt`` and ``.png``),
which equal them but for the run's name in the title.
