Spare cells
===========

The block carries groups of spare cells for changes that keep the base layers. Every group
holds the cells below and one tie-low cell (TIELOx1_ASAP7_75t_R). Every input of the group is on
the group's tie net, and every output is left open. The spares belong to no clock tree, no scan
chain and no repair.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Cell
     - Count
     - Intended use
   * - nand
     - NAND2x1_ASAP7_75t_R
     - 2
     - logic
   * - nor
     - NOR2x1_ASAP7_75t_R
     - 2
     - logic
   * - inv
     - INVx1_ASAP7_75t_R
     - 2
     - logic, polarity
   * - aoi
     - AOI22x1_ASAP7_75t_R
     - 1
     - multiplexing, and-or terms
   * - oai
     - OAI22x1_ASAP7_75t_R
     - 1
     - or-and terms
   * - xor
     - XOR2x2_ASAP7_75t_R
     - 1
     - comparison, parity
   * - bufx4
     - BUFx4_ASAP7_75t_R
     - 1
     - driving a longer net
   * - bufx2
     - BUFx2_ASAP7_75t_R
     - 2
     - delaying a path that fails hold (the hold repair's buffer)
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - a register, the block's own register cell

Logic spares are RVT like the synthesized logic, and the flops are the LVT scan flop that every
functional register of the block uses.

The groups stand on a staggered grid over the standard-cell area (the core without the macros
and their 2 um halos), with rows 16 um apart, groups 32 um apart along a row and every other
row shifted by 16 um. A grid site under a macro, a halo or the soft blockage of a channel mouth
moves to the nearest free place. The flow adds a group wherever a point of the standard-cell
area is still more than 20 um (Manhattan) from a spare of some kind, mostly along the core's
edges and at its corners. Every point of the standard-cell area is then within 20 um of a spare
of each kind. The spares are placed after global placement and scan stitching, legalized with
the logic and then fixed, so later stages never move them.

Names give the group and the kind. ``spare_g05_03_nand_1`` is the first NAND2 of the grid
group in row 5, column 3, and groups that the coverage step added are named ``spare_c1`` and
onwards. The tie cell of a group is ``spare_<group>_tie``, and its net is
``spare_<group>_low``. ``make handoff`` writes the list of every spare with its cell, position,
orientation and tie net to ``cheonan_css_spares.txt`` in the hand-off folder, from the final
database.

.. list-table:: Spare cells (trial run spares-trial)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Groups
     - 62 (48 on the grid, 14 added by the coverage step)
   * - Cells
     - 930, tie cells included
   * - Cell area
     - 118.42 um2
   * - Leakage
     - 0.41 uW at TT, 0.32 uW of it in the LVT flops
   * - Worst distance to a spare
     - 19.37 um (BUFx4, measured on a 0.5 um lattice)

Using a spare in a metal-only change
------------------------------------

A change that needs new logic picks the nearest group, from the hand-off list, that holds the
kinds it needs. Within that group the change cuts the tie net's wire to each input that it uses
and wires the input to its new signal, then wires the output to its load. Inputs that it does
not use stay on the tie net. All of it is done on the metal and via layers, and the cells, the
tie cells and the base layers stay as they are. The sign-off's ``[frozen]`` check then shows
that the base layers are unchanged.

A spare flop needs a clock. Its ``CLK`` is wired to a leaf net of its domain's tree near the
group, and the clock report must be read again, since the leaf gains a load. Its ``SE`` and
``SI`` stay on the tie net, so the flop is on no scan chain and its state is not shifted out.
A hold failure that the change creates is delayed with the group's BUFx2 cells.

The gates and the tie nets are don't-touch in the database, and the flops are kept out of
repair by their tie nets, because a don't-touch register stops the tree builder. A change made
with OpenROAD therefore lifts the don't-touch mark of each cell and net that it rewires.

Static timing reports the spare flops as unclocked registers, since their clock pins are tied
low. They have no output net, so no path starts or ends at them.

The project's spare check (``make check-spares``) compares a database with the positions
written when the spares were fixed, and expects every spare unused: each input on its group's
tie net and each output open. On the database of a change it reports the used spares as inputs
off their tie net, and it has no list of used spares yet.
