=====================================
place1: first placement of the design
=====================================

The first run took the integrated design through synthesis, floorplan, global and
detailed placement on 8 threads. The core came out at 174.2 x 139.1 um (1.252:1),
the 14 macros sat where the floorplan script put them, the pins on their edges, and
16 chains were stitched. Setup met at the slow corner with placement parasitics and
ideal clocks, but the run showed three faults in the flow and the constraints.

.. image:: place1.png
   :width: 480

Blanket exception from an empty pin list
----------------------------------------

The flow's copy of the constraints held ``set_max_delay 1778 -from [get_clocks clk_h]``
and ``set_false_path -hold -from [get_clocks clk_h]`` with no ``-to``. The sideband
pin query had found nothing when the constraints were first read after synthesis, and
an empty ``-to`` list drops the option, which turns the FIFO sideband exception into
one over every path from clk_h. The query now avoids the ``$`` in the register names,
and the constraints stop with an error when either exception list is empty.

SLVT from a second synthesis
----------------------------

The sources changed while the run went on, so the ORFS floorplan target synthesized
again, this time with the cell list of the later stages, in which SLVT is allowed.
ABC then mapped 23,594 of 69,695 cells to SLVT, and 19,069 of 66,190 (28.8%) were
still SLVT after placement, over the specification's 25%. The later targets now call
the ORFS steps unconditionally, so synthesis only ever runs with its own list.

::

    2_1_floorplan 69874 slvt 23541 lvt 12301
    3_3_place_gp  70513 slvt 19069 lvt 18047

Byte clock chains timed against clk_ln
--------------------------------------

The functional-mode budgets of the scan ports were all against clk_ln, but chains 14
and 15 lie in the byte clock domains, so their outputs became asynchronous paths with
no common period:

::

    scan_out[14] (output)                7618.00 8345.55 -727.55 (VIOLATED)
    scan_out[15] (output)                7618.00 8233.05 -615.05 (VIOLATED)

The stitching now gives each byte clock exactly one chain, on ports 14 and 15, and
the constraints time those two ports against their own clock.

Figures
-------

.. list-table:: place1 at detailed placement (SS, placement parasitics, ideal clocks)
   :header-rows: 1

   * - Figure
     - Value
   * - cells (no taps) and area
     - 66,190 cells, 9,135 um2
   * - utilization, cells and macros over the core
     - 58.1%
   * - LVT, RVT, SLVT cells
     - 13,711, 33,410, 19,069
   * - worst setup slack: clk_ln, clk_h, clk_q, st_clk, clk_dsa
     - +241 ps (port), +187 ps, +172 ps, +1,252 ps, +1,712 ps
   * - global placement routing congestion, top 0.5% of tiles
     - 1.03, with 162 tiles (0.21%) overflowed
   * - run time: synthesis, floorplan, global placement, repair, detailed placement
     - 8.3, 3.2, 10.3, 6.0 and 5.0 min

Hold, clock tree, routing and DRC were not run.
