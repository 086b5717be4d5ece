===================================================
place2: placement with synthesis on its own cells
===================================================

The second run repeated the flow after the fixes of place1, on the sources of the
time (8,819 scan flops, 70,207 cells after synthesis). Synthesis now runs only with
its own cell list, so it mapped no cell to SLVT, and placement repair left 627 SLVT
cells (0.9%). Setup met on every clock at the slow corner with placement parasitics
and ideal clocks, read against the project's constraints rather than the flow's copy.

.. image:: place2.png
   :width: 480

The run also showed that scan replacement, which rebuilds each flop, had emptied the
pin list of the FIFO sideband exception in the flow's written constraints, which then
held ``set_max_delay -from [get_clocks clk_h]`` over every path. A ``-through`` form
over the nets into the reading flops crashed OpenSTA during arrival search (in this
flow and in the sign-off early run alike), so the bound now names the clock pair clk_h
to clk_dsa and clk_dsb, which the link FIFOs alone cross. The early sign-off run then
passed its exceptions and constrained checks:

::

    PASS  exceptions   3 of 3 items passed, 145 s
    PASS  constrained  19 of 19 items passed, 145 s
    figures: timed_endpoints=38431 exceptions=8 excepted_endpoints=126 max_delays_ns=2.667

Its sdc check fails only where the locked limits give the scan ports, and every port
in shift mode, no budget yet.

.. list-table:: Worst setup slack at detailed placement (SS, placement parasitics, ideal clocks)
   :header-rows: 1

   * - Clock
     - place1
     - place2
     - Worst endpoint in place2
   * - clk_ln
     - +241 ps (port)
     - +138 ps
     - ``u_lock3/valid_run[1]``
   * - clk_h
     - +187 ps
     - +56 ps
     - ``u_decoder2/uncorr_count[3]``
   * - clk_q
     - +172 ps
     - +203 ps
     - ``u_status/st_corr_count[6]``
   * - st_clk (status outputs)
     - +1,252 ps
     - +1,293 ps
     - ``st_resync_count[6]``
   * - clk_dsa
     - +1,712 ps
     - +1,573 ps
     - ``u_fifo_a/head_size[2]``
   * - clk_dsb
     -
     - +1,486 ps
     - ``u_fifo_b/head_size[2]``

place1 read its slack through the widened exception, so its clk_h and clk_ln figures
were optimistic. The clk_h margin of 56 ps is what the clock tree's skew and the
decoder counters' paths have to share.

.. list-table:: place2 figures
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 174.5 x 139.3 um (1.253:1)
   * - cells (no taps), taps, cell area
     - 68,418, 4,345, 9,370 um2
   * - utilization, cells and macros over the core
     - 58.3%
   * - LVT, RVT, SLVT cells
     - 11,240, 56,551, 627 (0.9%)
   * - scan chains
     - clk_ln 1 x 465, clk_h 10 x 624 to 625, clk_q 3 x 636 to 637, clk_dsa 1 x 98, clk_dsb 1 x 98
   * - global placement congestion, top 0.5% of tiles
     - 1.03, with 143 tiles (0.18%) overflowed
   * - run time on 8 threads: synthesis, floorplan, global placement, repair, detailed placement
     - 6.2, 2.6, 7.7, 4.6 and 4.1 min

Slew on the constant nets
-------------------------

The placed design had 8,885 slew violations, nearly all on the SE pins of the scan flops
(640 in each decoder, 1,633 in steering, 1,535 in the parser) and on the test_mode net.
Both inputs are constant under the functional case analysis, so repair_design leaves
their nets alone, and scan_en reached some 8,800 pins unbuffered:

::

    u_clock_gen/u_q_mux/u_and_or/B2       320.00  514.49 -194.49 (VIOLATED)
    test_mode                             320.00  340.77  -20.77 (VIOLATED)

Buffering the two nets with their case analysis lifted, on this database, inserted 427
buffers on scan_en and 3 on test_mode and left 2 of the 8,885 violations. The stitching
script now does this after global placement.

Hold, the clock tree, routing and DRC were not run. The floorplan check passed on
this database after ``global_connect``, which the flow now runs after global and
detailed placement.
