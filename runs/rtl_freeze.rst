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
