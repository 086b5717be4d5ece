=============================
cheonan-css integration notes
=============================

``cheonan_css`` is a hard macro in ASAP7 that takes the four deserialized receive lanes of a
DisplayPort 128b/132b link on its west edge and drives two DSI links on its east edge. Status
counters leave on the north edge with their own forwarded clock, and the test ports are on the
south edge. The block is flat, holds 14 SRAM macros, and runs at 1.125 GHz on ``clk_ln`` with
two clocks divided from it inside.

Release 2.0 is the base respin with change 1 in the RTL, spare cells, the scan order along the
clock tree and the post-route hold stage. Run respin4 (runs/respin4.rst) is the build whose
hand-off models, spare list and skew report are committed under ``handoff/``. Its figures are
named where they differ from release 1.0's below; the abstract LEF, the pins, the outline and
the constraints are release 1.0's.

Release 1.0 (commit 07a5aa1) is signed off: run release-1.0, a clean-checkout
build, ended SIGNOFF PASS under the release bars. Its layout and its figures equal those of run
signoff7 (commit d30ac5d, a clean-checkout build that also ended SIGNOFF PASS), so the figures
named below from run signoff7 are also the release's. Every figure below names the run that
produced it. The behaviour at the ports is specified in the interface description, and the
clocking, resets and test modes in the design plan.

Outline and layers
==================

The die is 178.548 x 143.638 um with the origin at its lower left corner, and the core runs from
(2.052, 2.16) to (176.526, 141.48) um. Signals route on M1 to M7 inside the block. M8 and M9 carry
only the power grid, packed with straps over the whole core, so chip signals cannot cross the
block and must route around it.

Pins
====

Every signal pin is a rectangle at the die edge on a track of its layer, 0.192 x 0.024 um on M4
on the west and east edges and 0.024 x 0.192 um on M5 on the north and south edges. Positions are
pin centres along the edge, in um from the origin, as laid out in run signoff7. The abstract LEF
gives each pin exactly.

.. list-table:: Signal pins by edge (run signoff7)
   :header-rows: 1
   :widths: 10 8 34 48

   * - Edge
     - Layer
     - Pins
     - Position along the edge
   * - west
     - M4
     - ``rx0_data[11:0]``
     - y 133.644 (bit 0) down to 114.492 (bit 11)
   * - west
     - M4
     - ``rx1_data[11:0]``
     - y 98.796 (bit 0) down to 79.644 (bit 11)
   * - west
     - M4
     - ``clk_ln``, ``rst_n``
     - y 72.300 and 71.340
   * - west
     - M4
     - ``rx2_data[11:0]``
     - y 63.996 (bit 0) down to 44.844 (bit 11)
   * - west
     - M4
     - ``rx3_data[11:0]``
     - y 29.148 (bit 0) down to 9.996 (bit 11)
   * - east
     - M4
     - ``dsa_data[63:0]``, ``dsa_keep[7:0]``, ``dsa_last``, ``dsa_mark``, ``dsa_valid``,
       ``dsa_ready``
     - y 79.164 (``dsa_data[0]``) up to 134.172 (``dsa_ready``) in that order, with ``clk_dsa``
       at 106.284 and ``dsa_rst_n`` at 107.004 between ``dsa_data[37]`` and ``dsa_data[38]``
   * - east
     - M4
     - ``dsb_data[63:0]``, ``dsb_keep[7:0]``, ``dsb_last``, ``dsb_mark``, ``dsb_valid``,
       ``dsb_ready``
     - y 9.468 (``dsb_data[0]``) up to 64.476 (``dsb_ready``) in that order, with ``clk_dsb``
       at 36.636 and ``dsb_rst_n`` at 37.356 between ``dsb_data[37]`` and ``dsb_data[38]``
   * - north
     - M5
     - ``st_clk``, ``st_irq``, ``st_lock[3:0]``, ``st_corr_count[15:0]``,
       ``st_uncorr_count[15:0]``, ``st_lost_a_count[7:0]``, ``st_lost_b_count[7:0]``,
       ``st_cfg_error_count[7:0]``, ``st_resync_count[7:0]``
     - x 78.972 (``st_clk``) up to 97.884 (``st_resync_count[7]``) in that order, bit 0 of each
       bus first
   * - south
     - M5
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 79.116 (``test_clk``) up to 97.740 (``scan_out[15]``) in that order, bit 0 of each bus
       first

The block has 311 signal pins, of which 50 are on the west edge, 156 on the east, 70 on the
north and 35 on the south. The supply pins are described under `Power`_.

Clocks
======

.. list-table:: Clocks (insertion delay and skew from run signoff7, extracted parasitics)
   :header-rows: 1
   :widths: 11 25 9 13 18 14

   * - Clock
     - Source
     - Period
     - Uncertainty, setup / hold
     - Insertion delay, SS / FF
     - Skew, SS / FF
   * - ``clk_ln``
     - port ``clk_ln``, from the PHY
     - 0.889 ns
     - 27 / 8 ps
     - 341 / 185 ps
     - 8 / 7 ps
   * - clk_h
     - ``clk_ln`` divided by 2 inside the block
     - 1.778 ns
     - 53 / 8 ps
     - 395 / 240 ps
     - 54 / 38 ps
   * - clk_q
     - ``clk_ln`` divided by 4 inside the block
     - 3.556 ns
     - 107 / 8 ps
     - 401 / 239 ps
     - 19 / 13 ps
   * - ``st_clk``
     - clk_q, forwarded on port ``st_clk``
     - 3.556 ns
     - 107 / 8 ps
     - output
     -
   * - ``clk_dsa``
     - port ``clk_dsa``, link A's byte clock
     - 4.0 ns
     - 120 / 8 ps
     - 114 / 69 ps
     - 22 / 11 ps
   * - ``clk_dsb``
     - port ``clk_dsb``, link B's byte clock
     - 4.0 ns
     - 120 / 8 ps
     - 105 / 64 ps
     - 23 / 12 ps
   * - ``test_clk``
     - port ``test_clk``, shift mode only
     - 10 ns
     - 100 / 8 ps
     - 448 / 263 ps
     -

Insertion delay is the mean clock arrival over a domain's registers, counted from the pin of its
source clock (the ``clk_ln`` pin for clk_h and clk_q). Skew includes the SRAM clock pins. The
figures come from the project's clock check in func mode, except ``test_clk``, whose mean arrival
over all registers in shift mode is the sign-off command's. The specification's limits are 350 ps
of insertion on clk_ln and 420 ps on clk_h and clk_q, and 80 ps of skew within a domain and between
the clk_ln, clk_h and clk_q sinks of a crossing path.

The block is constrained with these uncertainties, so the chip's jitter on each clock must fit
within them. ``clk_ln`` must run without a gap while the block is out of reset, since the
dividers follow its edges. ``clk_dsa`` and ``clk_dsb`` are asynchronous to every other clock and
to each other. ``test_clk`` is not used in functional mode and may be held low there.

Port timing
===========

Each input has a budget outside the block, from the launching edge to its arrival at the pin,
and each output a budget from the pin to the capturing edge. A budget counts from the clock edge
as it reaches the registers of its clock inside the block, at that clock's mean insertion delay,
and not from the clock pin. The status outputs are the exception, and count from ``st_clk`` at
its pin. Every minimum is 0, so inputs must not change before that edge and outputs never change
before it. Chip timing must count from the same references, which the SDC of each mode
states.

.. list-table:: Functional mode budgets
   :header-rows: 1
   :widths: 44 12 20 24

   * - Ports
     - Direction
     - Clock
     - Outside the block, max
   * - ``rx0_data`` to ``rx3_data``
     - in
     - ``clk_ln``
     - 320 ps
   * - ``dsa_ready``
     - in
     - ``clk_dsa``
     - 1.8 ns
   * - ``dsa_data``, ``dsa_keep``, ``dsa_last``, ``dsa_mark``, ``dsa_valid``
     - out
     - ``clk_dsa``
     - 1.6 ns
   * - ``dsb_ready``
     - in
     - ``clk_dsb``
     - 1.8 ns
   * - ``dsb_data``, ``dsb_keep``, ``dsb_last``, ``dsb_mark``, ``dsb_valid``
     - out
     - ``clk_dsb``
     - 1.6 ns
   * - ``st_irq``, ``st_lock``, ``st_*_count``
     - out
     - ``st_clk`` at the pin
     - 1.9 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - ``clk_ln``
     - 355.6 ps
   * - ``scan_in[10:1]``, ``scan_out[10:1]``
     - in, out
     - clk_h
     - 711.2 ps
   * - ``scan_in[13:11]``, ``scan_out[13:11]``
     - in, out
     - clk_q
     - 1,422.4 ps
   * - ``scan_in[14]``, ``scan_out[14]``
     - in, out
     - ``clk_dsa``
     - 1.6 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``clk_dsb``
     - 1.6 ns

The budgets are the specification's. The scan ports carry nothing in functional mode, and each
keeps 40% of the period of its chain's clock, against which it is timed. ``rst_n``,
``dsa_rst_n`` and ``dsb_rst_n`` are asynchronous and need no budget. Inside the block each
reaches the first stage of its synchronizer within one clk_ln period (889 ps). ``test_mode`` and
``scan_en`` are held at 0.

In shift mode every data input and output, ``st_clk`` included, has 4 ns outside the block against
``test_clk`` (40% of its period), with ``test_mode`` and ``scan_en`` held at 1.

Every input is timed as driven by a BUFx4_ASAP7_75t_R, so the chip's driver must be at least as
strong. Every output is timed with a 4 fF load, and the ``st_`` outputs, ``st_clk`` included,
with 10 fF for a distant status controller.

Status outputs and st_clk
-------------------------

``st_clk`` is clk_q forwarded to a port, and the status outputs are launched by clk_q registers
and timed against ``st_clk`` at its pin. They change after each rising edge of ``st_clk`` at the
pin and settle in time for the 1.9 ns budget to the next rising edge, so the controller captures
them with ``st_clk`` itself. In run signoff7 the worst status output had +1,348.3 ps of setup
slack at SS and +16.1 ps of hold slack at FF (``make worst-paths``), and sign-off's worst
functional hold slack at SS, +5.3 ps, is a status output (``st_lost_b_count[1]``). ``st_clk`` stops low while
``rst_n`` is seen low.

Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 40 16 30

   * - Reset
     - Resets
     - Synchronized on
     - Minimum length
   * - ``rst_n``
     - the clk_ln, clk_h and clk_q domains, configuration, counters and both link FIFOs
     - ``clk_ln``
     - 3 clk_ln cycles (2.67 ns)
   * - ``dsa_rst_n``
     - link A from its FIFO to its outputs, and link A's lines in steering
     - ``clk_dsa``
     - 3 clk_dsa cycles (12 ns)
   * - ``dsb_rst_n``
     - link B likewise
     - ``clk_dsb``
     - 3 clk_dsb cycles (12 ns)

The resets are active low and can be asserted at any time. Each is sampled by a two-stage
synchronizer without clear in the domain that it resets, so it acts only on clock edges and the
clocks of its domain must run while it is low. The minimum lengths assume running clocks.

Power-up sequence:

1. Start ``clk_ln``, ``clk_dsa`` and ``clk_dsb``.
2. Hold ``rst_n``, ``dsa_rst_n`` and ``dsb_rst_n`` low for at least their minimum lengths.
3. Release them in any order.

The block's state, ``st_clk`` included, is defined only after the first ``rst_n``. ``rst_n`` is
seen at the second ``clk_ln`` edge after it changes. After its release the clk_h and clk_q resets
stay asserted for 12 more clk_ln cycles and release on the ``clk_ln`` edge at which clk_h and
clk_q rise together. The link FIFOs see ``rst_n`` through that stretched clk_h reset, so a short
``rst_n`` still reaches the byte-clock side of each FIFO. Each side of a link FIFO starts only
after it has seen the other side's release, so a link whose byte clock is stopped stays in reset
until its clock runs. A link reset should be asserted whenever that link's transmitter is reset
and around any stop or change of its byte clock, and held for at least 3 cycles after the clock
runs again.

Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_ln`` with clk_h and clk_q divided from it, ``clk_dsa``, ``clk_dsb``
   * - shift
     - 1
     - 1
     - ``test_clk`` on every register through the clock muxes, dividers and reset synchronizers
       bypassed

``scan_en`` must be 0 whenever ``test_mode`` is 0. The clock muxes are built from logic cells,
since the kit has no clock mux, and do not suppress glitches. ``test_mode`` may therefore change
only while ``rst_n``, ``test_clk`` and ``clk_ln`` are low. The design plan (section Modes and
test) gives the procedure.

Entry into shift mode:

1. Hold ``rst_n`` low and stop ``clk_ln`` and ``test_clk`` low.
2. Raise ``test_mode``, then ``scan_en``.
3. Shift with ``test_clk``. The reset ports now reach the registers directly.

Return to functional mode:

1. With ``rst_n`` low, give at least two rising edges of ``test_clk``. They load the divider with
   its reset state and fill the reset synchronizer with the asserted reset. Without them the
   synchronizer still holds the released reset of the shift, and clk_h and clk_q leave the
   switch with a pulse shorter than a clk_ln period.
2. Stop ``test_clk`` low, with ``clk_ln`` low. Lower ``scan_en``, then ``test_mode``.
3. Start ``clk_ln`` and hold ``rst_n`` low for at least its minimum length. The reset sequence
   above follows its release.

In shift mode ``st_clk`` follows ``test_clk``, and the link and status outputs carry scan state,
so the transmitters and the status controller must ignore them. No capture mode is constrained,
since the specification has only these two modes.

Scan chains
===========

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Scan flops replace plain flops after
the floorplan, and the chains are stitched by location after global placement, each within one
clock domain and balanced in length within it. Once the clock tree is built, and before hold
repair, each clock's chains are ordered again along its tree at the same lengths: the flops of
one leaf follow one another, and the leaves follow the tree, so that a hop between leaves has
little hold skew (run scanorder2). The divider and the synchronizers are on no
chain. Every hop joins one flop's QN to the next flop's SI, so a chain of odd length returns its
pattern inverted. The lengths were read from the final netlist of run signoff7 by the project's
scan shift simulation, which passed on all 16 chains.

.. list-table:: Scan chains (run signoff7)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - clk_ln
     - 465
     - inverted
   * - 1, 3, 6, 8
     - clk_h
     - 620 each
     - as shifted in
   * - 2, 4, 5, 7, 9, 10
     - clk_h
     - 621 each
     - inverted
   * - 11 to 13
     - clk_q
     - 512 each
     - as shifted in
   * - 14
     - clk_dsa
     - 98
     - as shifted in
   * - 15
     - clk_dsb
     - 98
     - as shifted in

The chains hold 8,403 flops. Shift runs at the 10 ns ``test_clk`` period.

Release 1.1 adds two registers to each clk_q chain (review case E1): chains 11 to 13 hold 514
flops each and return the pattern as shifted in, the other chains are as above, and the chains
hold 8,409 flops. The table below was written by ``make eco1-scan-table`` from the trace of the
ECO's final netlist of run eco1-record2 (runs/eco1.rst).

.. written by tests/scan_shift/chain_table.py (make scan-table) from the trace of build/eco1/flow/results/asap7/cheonan_css/base/6_final.v

.. list-table:: Scan chains (run eco1-record2)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - clk_ln
     - 465
     - inverted
   * - 1, 3, 6, 8
     - clk_h
     - 620 each
     - as shifted in
   * - 2, 4, 5, 7, 9, 10
     - clk_h
     - 621 each
     - inverted
   * - 11 to 13
     - clk_q
     - 514 each
     - as shifted in
   * - 14
     - clk_dsa
     - 98
     - as shifted in
   * - 15
     - clk_dsb
     - 98
     - as shifted in

Release 2.0 keeps these chains and their clocks, and the order along each tree is new. Each
chain starts on its clock's earliest leaf near its ``scan_in`` pin, and the clk_q chains hold
509 flops each. The table below was written by ``make scan-table`` from the final netlist of run
respin4 (runs/respin4.rst), on which ``check-scan`` shifted all 16 chains.

.. written by tests/scan_shift/chain_table.py (make scan-table) from the trace of build/flow/results/asap7/cheonan_css/base/6_final.v

.. list-table:: Scan chains (run respin4)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - clk_ln
     - 465
     - inverted
   * - 1, 3, 6, 8
     - clk_h
     - 620 each
     - as shifted in
   * - 2, 4, 5, 7, 9, 10
     - clk_h
     - 621 each
     - inverted
   * - 11 to 13
     - clk_q
     - 509 each
     - inverted
   * - 14
     - clk_dsa
     - 98
     - as shifted in
   * - 15
     - clk_dsb
     - 98
     - as shifted in

The chains hold 8,409 flops.

Shift timing needs one step beyond the shift constraints. ``constraints/shift.sdc`` holds
``scan_en`` at 1 on the port, and the value reaches the SE pins of the steering unit's 36 clock
gates as well as the scan flops. With the value on the gates' SE pins, OpenSTA gives the
registers behind those gates no setup or hold check: 1,344 of the 8,409 SI pins stood untimed in
shift on the final database of run respin2, among them the first flops of chains 9 and 10 and
the last of chain 8. The project times shift with the value moved to the scan flops' SE pins
(``flow/shift_case.tcl``), which is what the port's 1 sets there and leaves the gates passing
the clock; the repair sessions, the post-route hold stage, the shift-mode timing model and
``make check-scan-hold`` all do so. A chip that times the block flat in shift should do the
same, or check that its timer gives those SI pins a check.

``scan_en`` drives the SE pins of every scan flop and of the 36 clock gates through a balanced
buffer tree that the flow builds after stitching. Every level splits its loads three times by
location (fanout 8), so every SE pin lies at depth 4 and a leaf buffer drives at most 36 loads, and
the buffers are kept out of timing repair. In run signoff7 the tree had 293 buffers over 8,403
scan flops. On its final layout, with extracted parasitics at SS in shift mode and ``scan_en``
driven at most 4 ns after ``test_clk`` (``make check-scan-en``), the SE pins saw a worst
transition of 112.6 ps, late arrivals within 61.1 ps of each other, +5,390.4 ps of setup slack
and +166.1 ps of hold slack. ``test_mode`` reaches its 26 logic pins through 3 buffers.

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

.. list-table:: Spare cells (final database of run respin4)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Groups
     - 63 (48 on the grid, 15 added by the coverage step)
   * - Cells
     - 945, tie cells included
   * - Cell area
     - 120.33 um2
   * - Leakage
     - 0.41 uW at TT for the 62 groups of trial run spares-trial, 0.32 uW of it in the LVT
       flops (not measured on run respin4)
   * - Worst distance to a spare
     - 19.40 um (OAI, measured on a 0.5 um lattice)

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

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (0.63 V at SS and 0.77 V at FF), with
no power domains. Both pins are M9 straps 2 um wide over the full core height (y 2.151 to 141.489
um), 29 of each, with one strap of each rail every 6 um and 1 um between them. In run signoff7 the
``VDD`` straps are centred at x = 7.052 + 6k um and the ``VSS`` straps at x = 4.052 + 6k um, for k
from 0 to 28.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 16 28 42

   * - Layer
     - Width (um)
     - Pitch of each rail (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - followpins on the cell rows
   * - M5
     - 0.12
     - 5.4, and 1.08 over each macro
     - joins the rails and the macros' M4 rails
   * - M6
     - 0.288
     - 5.4
     -
   * - M7
     - 0.544
     - 5.4
     - shared with signals
   * - M8
     - 2.0
     - 6.0
     - power alone
   * - M9
     - 2.0
     - 6.0
     - power alone, the supply pins

Static IR drop is analysed with each rail fed at assumed bump sites on a 50 um staggered pitch,
each at the nearest point of one of its rail's M9 straps, as ideal supplies. The sites lie on
rows at y = 25, 75 and 125 um. A single point per site reads the drop higher than a bump that
covers several straps.

.. list-table:: Assumed bump sites (x in um)
   :header-rows: 1
   :widths: 14 28 28 30

   * - Rail
     - y = 25 um
     - y = 75 um
     - y = 125 um
   * - ``VDD``
     - 13.052, 61.052, 115.052, 163.052
     - 37.052, 85.052, 139.052
     - 13.052, 61.052, 115.052, 163.052
   * - ``VSS``
     - 40.052, 88.052, 136.052
     - 64.052, 112.052, 160.052
     - 40.052, 88.052, 136.052

In run signoff7 the block drew 70.9 mW in the bench's workload (52.3 mW of it in the macros), and
the worst static drop was 1.49% (10.5 mV) on ``VDD`` and 2.17% (15.2 mV) on ``VSS``, against the specification's 3% per rail. The chip
must feed the M9 straps at least as densely as these sites, and the drop of the chip's grid up to
the straps adds to the block's, so the chip's share of the supply budget must allow for it.

Macros
======

.. list-table:: SRAM macros (placement of run signoff7)
   :header-rows: 1
   :widths: 40 18 12 18 12

   * - Instance
     - Type
     - Size (um)
     - Origin (um)
     - Orientation
   * - ``u_deskew/gen_lane[0].u_buffer/u_regfile``
     - fakeregfile_32x46
     - 6.08 x 16.8
     - 34.059, 124.656
     - R0
   * - ``u_deskew/gen_lane[1].u_buffer/u_regfile``
     - fakeregfile_32x46
     - 6.08 x 16.8
     - 34.059, 80.832
     - R0
   * - ``u_deskew/gen_lane[2].u_buffer/u_regfile``
     - fakeregfile_32x46
     - 6.08 x 16.8
     - 34.059, 45.984
     - R0
   * - ``u_deskew/gen_lane[3].u_buffer/u_regfile``
     - fakeregfile_32x46
     - 6.08 x 16.8
     - 34.059, 2.160
     - R0
   * - ``u_decoder0/u_buffer/u_regfile``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 56.139, 107.856
     - R0
   * - ``u_decoder1/u_buffer/u_regfile``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 64.499, 107.856
     - MY
   * - ``u_decoder2/u_buffer/u_regfile``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 56.139, 2.160
     - R0
   * - ``u_decoder3/u_buffer/u_regfile``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 64.499, 2.160
     - MY
   * - ``u_steer/gen_mem_link[0].gen_mem_buf[0].u_mem/u_ram``
     - fakeram_256x64
     - 16.72 x 42.0
     - 102.726, 99.456
     - R0
   * - ``u_steer/gen_mem_link[0].gen_mem_buf[1].u_mem/u_ram``
     - fakeram_256x64
     - 16.72 x 42.0
     - 119.446, 99.456
     - MY
   * - ``u_steer/gen_mem_link[1].gen_mem_buf[0].u_mem/u_ram``
     - fakeram_256x64
     - 16.72 x 42.0
     - 102.726, 2.160
     - R0
   * - ``u_steer/gen_mem_link[1].gen_mem_buf[1].u_mem/u_ram``
     - fakeram_256x64
     - 16.72 x 42.0
     - 119.446, 2.160
     - MY
   * - ``u_fifo_a/u_mem/u_regfile``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 152.166, 81.792
     - R0
   * - ``u_fifo_b/u_mem/u_regfile``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 152.166, 33.792
     - R0

The deskew buffers (one per lane), codeword buffers (one per decoder), chunk buffers (two per
link, link A on the north edge and link B on the south) and link FIFOs are the ASAP7
platform's placeholder memories. Each is placed with a 2 um halo, and its M4 pins face its logic.

The memories are modelled, not designed. Their LEF is an abstract, and the GDS holds no layout
for them, so their cells in the block's GDS are empty and must be replaced by the chip's own
memories of the same footprint and pins. DRC and LVS do not look inside them. Their Liberty
models exist at the typical corner only (TT, 0.7 V, 25 C), and the block's timing at SS and FF
uses them with a 10% derate in place of the 5% applied to everything else. The simulation models
are the project's own behavioural Verilog. Static IR adds 1.5 mW for each 256x64 and 128x64
macro and 0.6 mW for each 32x46 and 64x64 macro to their Liberty power. Every figure that
involves a macro access, a macro's setup or hold, a macro clock pin or macro power is therefore
an estimate.

Known limits
============

At release 2.0 (run respin4) every endpoint holds +6 ps or more after extraction in both modes
at SS, TT and FF (+6.99 ps at FF in both modes and +9.05 ps at SS in func mode, the worst), and
hold repair inserted 3,767 buffers in all, 65 of them on hops inside chains and 574 on the link
outputs in shift mode at FF (``make hold-buffers``, runs/respin4.rst); the clk_q enables of the
steering unit's clock gates reach their gates 75 to 118 ps early at SS. The limits below stand at run
signoff7, which the sign-off command passed.

- Hold margins are thin at the corners' extremes: +2.9 ps at FF in both modes (an SRAM write
  address of decoder 3 against the macro model's 50 ps hold) and +5.3 ps at SS on a status
  output behind ``st_clk``. A chip whose clock uncertainty or on-chip variation exceeds the
  block's constraints must allow for them.
- The clk_q-launched enables of the 36 clk_h clock gates in steering reach their gates 91 to
  120 ps early at SS and 52 to 73 ps early at FF (2,360 launch and capture pairs), beyond the
  80 ps crossing limit at SS. A gate's clock pin sits a level above the registers that it gates,
  so it is early by design. ``flow/clock_report.tcl`` reports this skew as a figure and does not
  judge it, since a gate is not a sink of the tree, and the gating checks time the enables. The
  worst setup slack of the block, +43.0 ps at SS, is such a check, from
  ``u_parser/u_output/pay_drop[1]`` to a gate of steering bank 3. Between registers the crossing
  skew stays within -44 to +69 ps at SS and -27 to +66 ps at FF in func mode
  (``handoff/clock_skew.txt``).
- ``scan_en`` is not timed by sign-off, because the shift constraints hold it at 1. The
  project's own report times its tree on the final layout (above).
- Five surviving mutants of the sign-off run are judged equivalent, since no input sequence
  shows them: an inverted bit of the decoder's beat counter, a redundant term in link B's FIFO
  reset handshake, two gearbox resets that reach only a tag bit that the deskew never reads,
  and the steering unit's discard term in the choice of the next line buffer. Three branches are
  not covered, and no legal stream reaches them.
- The SRAM macros are placeholders with typical-corner models only (see `Macros`_).

Hold repair inserted 5,218 buffers in run signoff7, about 7% of the placed cells. Each buffer is
counted once, at the endpoint of least hold slack in its fanout (``make hold-buffers``).

.. list-table:: Hold buffers by endpoint class (run signoff7)
   :header-rows: 1
   :widths: 16 20 12 52

   * - Class
     - Endpoint
     - Buffers
     - Cause
   * - chain hop
     - a scan input (SI) whose data comes from a flop
     - 1,880
     - The chain order joins flops on different leaves of one tree, and a hop has no logic.
   * - scan port
     - a scan input whose data comes from ``scan_in``, or ``scan_out``
     - 221
     - The tester inputs' repair margin in shift mode, and the first flops in functional mode.
   * - crossing
     - a clk_h or clk_q register on a path from clk_ln
     - 1,387
     - clk_ln stops at its 350 ps insertion limit, below the divided clocks.
   * - macro input
     - an SRAM input pin
     - 1,010
     - The macro models' 50 ps hold time.
   * - link output
     - a ``dsa_`` or ``dsb_`` port
     - 0
     - The byte clocks' test leg is delayed to the mean ``test_clk`` arrival in shift mode.
   * - other
     - any other endpoint
     - 720
     - The clk_h to clk_q crossing and clk_ln register pairs; in shift mode the tester inputs,
       which the flow repairs with 60 ps of margin; at SS the status outputs behind ``st_clk``.

Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff``. At release 2.0
the Liberty models, the spare list (``cheonan_css_spares.txt``) and the inter-domain skew report
of run respin4 are committed under ``handoff/``, with release 1.0's LEF, which the respin keeps
and run respin4 built again unchanged. Each model is written in a session with its one corner
and mode loaded, func and shift mode at SS, TT and FF; the shift-mode models are written with
scan_en's case value on the scan flops' SE pins (see `Scan chains`_). Release 1.0's LEF and
Liberty models came from run signoff7; the SDC of each mode is ``constraints/func.sdc`` and
``constraints/shift.sdc``. The
netlists, SPEF, DEF and GDS are built files only, since the project commits no netlist or
layout data. ``make check-handoff`` passed on run respin4: the LEF's outline and pins equal the
final database's, and each of the six Liberty model pairs in a wrapper gives every port's worst
slack within 10 ps of the flat layout's.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Content
     - Corners or modes
   * - LEF
     - Abstract with the outline, signal pins and their layers, supply pins on M9, and
       obstructions over the layers that the block uses
     -
   * - Liberty
     - Timing model of the block at its ports
     - SS, TT and FF, each in func and in shift mode
   * - netlist
     - Verilog of the final layout with scan, kit cells and macros, one with supply pins and one
       without
     -
   * - SDC
     - The block's constraints, clocks and port budgets
     - func and shift
   * - SPEF
     - Parasitics extracted from the final layout
     - SS, TT and FF
   * - DEF
     - Final layout, placement and routing
     -
   * - GDS
     - Layout of the block, with empty cells for the SRAM macros
     -
