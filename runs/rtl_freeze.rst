==========
RTL freeze
==========

The RTL is frozen at commit a3f884d, the last commit that changed ``rtl/``. It is the RTL of
runs cts1 and signoff1. A later RTL change needs a reason from a report, a review finding or
a failing test, and names it in its commit message.

The last changes before the freeze came from the clock tree trial: each divider register is a
DFFHQNx2 cell that holds its clock inverted and drives the bypass mux from QN, so that no
inverter sits between the divider and the mux (``rtl/clock_flop.sv``). The divider copies that
start the clk_ln data paths stay registers of their own in the synthesized netlist
(``divider_copy_h`` and ``divider_copy_q`` in ``1_2_yosys.v``); they were not merged with the
divider.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 2f6922e
     - ``rtl/lane_merge.sv``: the lane byte and tag buffers are packed arrays
     - The rtl check of run signoff2 found 45 lane merge registers different and 54 unmatched.
       The flow's synthesis had joined the four lane words of each unpacked buffer into two
       memory words of double width, so a register name held other lanes than the RTL's. The
       logic is unchanged, and the bench of the sign-off command passed 15 of 15 on it.

From 2f6922e the floorplan no longer derives the outline from the synthesized area. The die and
core below are fixed in the flow's configuration.

Die outline
-----------

The floorplan of runs cts1 and signoff1 sizes the core for 56% starting utilization of cells and macros,
with an aspect ratio of 0.8 and a 2 um margin, from the synthesized netlist of the frozen RTL.
Read from its floorplan database:

.. list-table:: Outline at 56% starting utilization
   :header-rows: 1

   * - Figure
     - Value
   * - die width
     - 178.548 um
   * - die height
     - 143.638 um
   * - die_area_um2
     - 25,646.3
   * - core
     - 174.474 x 139.320 um, from (2.052, 2.160) to (176.526, 141.480)
   * - core area
     - 24,307.7 um2
   * - macro area (14 macros)
     - 4,809.3 um2
