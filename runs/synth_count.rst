=====================================
First synthesis: cell count by unit
=====================================

The first synthesis of the full RTL ran at ``RS_PAR`` = 3 with the flow's settings (hierarchy kept,
registers on LVT and logic on RVT, no adder map, ABC per module). The netlist holds 69,392 cells,
kit cells only (8,726 flops, 36 clock gates, 14 macros), with 13,425 um2 of area including 4,810 um2
of macros. The counts below come from the hierarchy table of the flow's synthesis statistics report,
summed over each unit's instances.

.. list-table:: Cells by unit at RS_PAR = 3
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Plan
   * - RS decoder (syndrome, solver, read-out)
     - 4
     - 26,972
     - 22,000
   * - stream parser
     - 1
     - 12,804
     - 7,000
   * - slice steering and packet builders
     - 1 and 2
     - 11,439
     - 6,000
   * - lane lock and gearbox
     - 4 each
     - 6,528
     - 6,000
   * - link FIFOs, link outputs and status
     - 2, 2 and 1
     - 5,785
     - 1,300
   * - lane merge
     - 1
     - 2,828
     - 1,600
   * - descrambler
     - 4
     - 2,609
     - 1,200
   * - deskew
     - 1
     - 374
     - 1,400
   * - clock generator
     - 1
     - 53
     -
   * - total before scan, clock tree and repair
     -
     - 69,392
     - 47,500

Decision on ``RS_PAR``
======================

``RS_PAR`` is raised above 3 only if the count at 3 leaves the placed design below 50,000
instances. The count at 3 is already 69,392 before scan, the clock tree and hold buffers, so
``RS_PAR`` stays at 3, the lowest setting, and the planned size is corrected instead. Nothing is
padded or cut.

The excess over the plan's split lies mostly in four places. The parser holds six parallel slot
parsers, one for each time slot of the 192-bit word, with their header checks and expected-chunk
logic. Steering holds a 32-entry elastic buffer of slots with its read multiplexers and the byte
packer of each link. The link FIFOs keep their sideband in 64 x 5 flop arrays, as the plan asks. The
decoders' solvers, at about 3,800 cells each, are above the plan's 5,500 per decoder with the
syndrome and read-out added. The corrected estimate of the placed design is about 80,000 instances:
this count, 8,652 scan flop swaps that change no count, 2,000 to 4,000 clock tree cells and 4,000 to
8,000 buffers of timing and hold repair. The placed count is recorded in the runs table.
