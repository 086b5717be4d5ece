===========================================
First synthesis at RS_PAR = 3, cells by unit
===========================================

The first synthesis of the integrated design ran with the hierarchy kept
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), flops on LVT, logic on
RVT, no SLVT, an empty adder map, ``-noabc`` and the ABC speed script, at the SS
corner. The counts are Yosys ``stat`` per module, added up over each unit's
instances, and include the buffers that synthesis inserts. Macros are counted apart.

.. list-table:: Cells by unit (synthesis, RS_PAR = 3)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area (um2)
     - Flops
     - Buffers
     - Macros
     - Planned cells
   * - RS decoder
     - 4
     - 26,964
     - 3,348.6
     - 2,560
     - 1,437
     - 4
     - 22,000
   * - lane lock and gearbox
     - 4 + 4
     - 6,520
     - 836.4
     - 1,036
     - 400
     - 0
     - 6,000
   * - deskew
     - 1
     - 369
     - 45.4
     - 45
     - 17
     - 4
     - 1,400
   * - descrambler
     - 4
     - 2,605
     - 352.0
     - 276
     - 107
     - 0
     - 1,200
   * - lane merge
     - 1
     - 2,827
     - 399.5
     - 565
     - 258
     - 0
     - 1,600
   * - stream parser
     - 1
     - 12,803
     - 1,553.0
     - 1,341
     - 870
     - 0
     - 7,000
   * - slice steering and packet builders
     - 1 + 2
     - 11,432
     - 1,478.4
     - 1,777
     - 668
     - 4
     - 6,000
   * - link FIFOs, link outputs and status
     - 2 + 2 + 1
     - 5,778
     - 757.5
     - 1,114
     - 298
     - 2
     - 1,300
   * - clock generator and top level
     - 1
     - 71
     - 8.9
     - 12
     - 17
     - 0
     -
   * - total
     -
     - 69,388
     - 8,763.3
     - 8,726
     - 4,088
     - 14
     - 47,500

The design comes out at 69,388 cells before scan, clock tree and repair, against
about 47,500 planned for these units (51,000 with scan, tree and repair). The
decoders are 23% over their share, the parser 83% and the steering back end 90%.
Since the count at ``RS_PAR`` = 3 already lies above 50,000, ``RS_PAR`` stays at 3,
and the planned size is to be corrected rather than the design cut. The macros add
4,730 um2 (LEF outlines), so cells and macros need 13,494 um2, and 56% starting
utilization gives a core of 174.2 x 139.1 um.

Synthesis took 8 min 19 s in Yosys after FSM extraction was switched off (with it,
the parser's packet state held FSM mapping for over 20 minutes before the run was
stopped).
