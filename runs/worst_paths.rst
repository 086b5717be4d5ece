=====================================================
worst_paths: worst paths and pictures of run signoff4
=====================================================

The final database of run signoff4 (``6_final.odb`` with its ``6_final.spef``) was timed again
for its worst paths, one setup path at SS and one hold path at FF for every capturing clock.
In func mode these are clk_ln, clk_h, clk_q, clk_dsa, clk_dsb and st_clk, which captures the
status outputs, and in shift mode test_clk. Each mode and corner has a session of its own with
the project's constraints of that mode and propagated clocks. The flow writes one SPEF, from
the platform's extraction rules, so both corners read the same parasitics. The excerpt is
``runs/worst_paths_signoff4.txt``, written by ``flow/worst_paths.tcl`` through::

   make worst-paths FINAL_RESULTS=<results folder of signoff4> RUN_NAME=signoff4

The excerpt gives, for each path, its start and end pins with their clock arrivals and the
skew between them, the clock edges, the uncertainty, clock reconvergence pessimism removal (crpr) and the library setup or hold time
or external delay (margin), and the five largest increments. A cell arc is listed at its
output pin with its load and slew, and a wire at the pin that it reaches with the distance
from its driver. In func mode the worst setup slack at SS (+34.2 ps) and the worst hold slack
at FF (+6.5 ps) equal the figures of run signoff4, as does the shift-mode hold slack at FF. The
shift-mode setup slack at SS is +787.4 ps here against +778 ps in the sign-off figures. The
difference was not looked into.

Paths
-----

.. list-table:: Worst paths of run signoff4, in ps
   :header-rows: 1

   * - Clock
     - Check
     - Slack
     - Path
     - What limits it
     - What would be tried next
   * - clk_h
     - setup SS
     - +34.2
     - ``u_clock_gen/h_phase`` to the enable of the clock gate of steering bank 0, row 1
     - A clock gating check. The gate is clocked 147 ps before the launching register, since
       the tree below it carries the rest of its registers' insertion delay, and it needs
       85 ps of setup. The
       enable cone has 20 cells (1,489 ps), with the h_phase fanout on two buffers of 29 and
       61 loads.
     - A copy of h_phase for each steering bank, placed beside its gates, so that the enable
       cone starts from a register on the gates' side of the tree, or a later clock arrival at
       the gates.
   * - clk_q
     - setup SS
     - +67.3
     - ``u_parser/u_packets/hold_valid_q`` to ``vendor_data[5]``
     - Logic depth: 41 cells over 3,344 ps of the 3,556 ps period, no stage above 136 ps, and
       the capture clock 56 ps early.
     - Upsizing the x1 drivers that run at 175 to 191 ps of slew, or registering the vendor
       data select in the RTL.
   * - clk_ln
     - setup SS
     - +128.6
     - ``u_lock3/offset_select[10]`` to ``u_lock3/phase[1]``
     - Weak cells on a 9-cell path (OR5x1, NOR2x1 and INVx1 driving 8 to 10 fF, 80 to 128 ps
       each) and a 52 ps early capture clock.
     - Nothing at this slack. Upsizing those three cells would be the first step.
   * - clk_dsa, clk_dsb
     - setup SS
     - +753.1, +753.8
     - clk_h write pointer of each link FIFO into the first stage of its synchronizer
     - The 889 ps bound of the synchronizer inputs, against 114 to 116 ps of data with clock
       latency ignored. The byte clocks' own paths have more slack in their 4 ns period.
     - Nothing.
   * - st_clk
     - setup SS
     - +1386.4
     - ``u_status/st_cfg_error_count[2]`` to its port
     - The 1,900 ps output delay. The path itself takes 200 ps.
     - Nothing.
   * - clk_h
     - hold FF
     - +6.5
     - ``u_decoder2/held[19]`` to ``wdata_in[59]`` of the decoder 2 codeword buffer
     - The macro's 50 ps hold time on its write data, with its clock pin 43 ps after the
       launching register's, against a path of 82 ps that already holds one hold buffer. The
       hold repair keeps 10 ps of margin on its placement and global-route estimates, and with
       the extracted parasitics this path is 3.5 ps short of it.
     - A larger hold margin on the macro data inputs in the last repair session, or a macro
       clock leaf nearer the arrival of the launching registers.
   * - clk_ln, clk_q, clk_dsb
     - hold FF
     - +10.3, +8.6, +10.3
     - scan chain hops (Q to SI), for example ``u_gearbox2/join_locked`` to
       ``u_gearbox1/join_data[9]``
     - Hold against uncertainty: clock to output alone (28 to 34 ps) against the 8 ps hold
       uncertainty, a library hold time of 5 to 7 ps and capture clocks 11 to 40 ps late. The SI
       checks are timed in func mode as well, and the repair left them near its 10 ps margin.
     - Nothing at this slack. A chain order that keeps hops on one clock leaf would remove
       the skew.
   * - clk_dsa
     - hold FF
     - +10.6
     - first to second stage of a pointer synchronizer in link FIFO A
     - Hold against uncertainty: a direct connection of 31 ps against 8 ps of uncertainty, a
       10 ps hold time and a 10 ps later capture clock.
     - Nothing.
   * - st_clk
     - hold FF
     - +16.7
     - ``u_status/st_lock[0]`` to its port
     - The zero minimum output delay and 8 ps of uncertainty against 57 ps of path.
     - Nothing.
   * - test_clk
     - setup SS, shift
     - +787.4
     - test_clk through the root and clk_q muxes to the st_clk port
     - The clock itself is the data of the st_clk output. It leaves on the falling edge at
       5 ns, and the tester keeps 4 ns of the 10 ns period, which leaves 1,369 ps for 582 ps.
     - Nothing.
   * - test_clk
     - hold FF, shift
     - +6.5
     - the same decoder 2 codeword buffer path as clk_h hold
     - The same macro hold time and clock arrivals as in func mode.
     - As for clk_h hold.

Every hold path lies between +6.5 and +16.7 ps, so hold is set by the 8 ps uncertainty and
the repair margin rather than by any long path. Setup is limited by the clk_h gating check.

The script fails if a clock other than st_clk has no path, if a JSON report cannot be parsed,
if the SPEF is missing or gives any warning while it is read, or if the text report of a
path disagrees with its JSON report on the slack. With the false path of
``tests/cases/worst_paths_bad/no_clk_q_path.tcl`` loaded after the constraints, the func
session at FF wrote ``clk_q hold: NO PATH`` and the target failed::

   make worst-paths FINAL_RESULTS=<results folder of signoff4> WORST_SESSIONS=func_fast \
     WORST_CASE=$PWD/tests/cases/worst_paths_bad/no_clk_q_path.tcl

JSON reports give times to four significant digits, so increments are exact to 0.1 ps below
1 ns of arrival and to 1 ps above. The slack, clock edges and uncertainty come from the text
report.

Pictures
--------

``make pictures`` writes two pictures of a final database into ``build/reports``, and
``make final`` calls it after the GDS. ``flow/picture.tcl`` writes the die, rows, macros and
cells of ``6_final.odb`` as rectangles, and ``flow/final_pictures.py`` draws them with KLayout.
The pictures ``runs/signoff4_macros.png`` and ``runs/signoff4_density.png`` were written by
``make pictures FINAL_RESULTS=<results folder of signoff4> RUN_NAME=signoff4``.

.. image:: signoff4_macros.png
   :width: 480

The layout picture draws the signal routing on M4 to M7 from ``6_final.gds`` in light colours
and leaves out M1 to M3, the vias and the supply straps (shapes 0.1 um wide or wider). The
macros are abstracts in the GDS, so their outlines come from the database, numbered and named
in a table below the die.

.. image:: signoff4_density.png
   :width: 480

The density picture gives the standard-cell area in each 2.16 um bin over the area of the
bin's rows, which exclude the macros and their halos. Fill, decap and tap cells are not
counted, and a bin with rows on less than a quarter of its area is left blank.

.. list-table:: Standard-cell density of run signoff4, over 3,986 bins
   :header-rows: 1

   * - Mean
     - Median
     - 95th percentile
     - Highest
   * - 57.4%
     - 59.1%
     - 83.1%
     - 98.8%

The densest bins lie along the east edge beside the link FIFOs and the link pins, in the
north-west and south-west corners by the lanes, and in a band around link FIFO A. The centre,
is mostly between 40% and 70%.

Run signoff7
------------

``make worst-paths FINAL_RESULTS=<results folder of signoff7> RUN_NAME=signoff7`` wrote
``runs/worst_paths_signoff7.txt`` from the final database of the closing run. Its first attempt
stopped in the func SS session: the worst clk_dsa and clk_dsb setup paths start at
``dsa_rst_n`` and ``dsb_rst_n``, which the constraints bound by a maximum delay without a
launching clock, and the report read the launching clock's name unconditionally. It now prints
"no clock" there (3d3429b). The slacks equal sign-off's where both report them: +43.0 ps setup at
SS, +2.9 ps hold at FF in func and in shift mode.

.. list-table:: Worst paths of run signoff7, in ps
   :header-rows: 1

   * - Clock
     - Check
     - Slack
     - Path
     - What limits it
     - What would be tried next
   * - clk_h
     - setup SS
     - +43.0
     - ``u_parser/u_output/pay_drop[1]`` (clk_q) to the enable of the clock gate of steering
       bank 3, row 5
     - A clock gating check from clk_q: the gate is clocked 170 ps before the launching
       register and needs 83 ps of setup, and the enable cone has 23 cells (1,436 ps) with no
       stage above 97 ps.
     - As in run signoff4: a copy of the launching state beside each bank's gates, or a later
       clock arrival at the gates.
   * - clk_q
     - setup SS
     - +106.7
     - ``u_clock_gen/rst_h`` (clk_ln) to ``u_status/st_irq``
     - A clk_ln-launched reset into a clk_q register has one clk_ln period (edges 2,667 and
       3,556 ps) for 663 ps of path, 107 ps of uncertainty and the capture's setup. The
       signoff7 excerpt printed the launching register's clock arrival as -2,299.7 ps: the
       report subtracted the launch edge from an arrival that did not include it. Fixed after
       release 1.0 (see below); the slack is sign-off's.
     - Nothing needed; a local reset copy for the status unit would shorten it.
   * - clk_ln
     - setup SS
     - +117.6
     - ``scan_in[0]`` to ``u_gearbox3/first_word[0]`` SI
     - The scan input's 40% functional budget of the clk_ln period.
     - Nothing needed.
   * - clk_h, test_clk
     - hold FF
     - +2.9
     - ``u_decoder3/write_pair[1]`` to decoder 3's codeword buffer ``waddr_in[2]``
     - The macro model's 50 ps hold time, with the macro clock pin 37 to 40 ps after the
       launching register; two hold buffers stand on the path.
     - A macro clock buffer sized for an earlier arrival, or a repair margin of 15 ps on macro
       inputs alone.
   * - clk_q
     - hold FF
     - +8.5
     - ``u_parser/u_framing/frame_data[76]`` to ``frame_data[156]`` SI
     - A scan hop across two leaves (32 ps of skew), repaired to the 10 ps margin on
       global-route parasitics.
     - Chain order by leaf buffer.
   * - clk_ln, clk_dsa, clk_dsb
     - hold FF
     - +10.2, +10.3, +11.2
     - scan hops in the lane lock and the link output registers
     - The same, at the repair margin.
     - The same.
   * - st_clk
     - setup SS, hold FF
     - +1,348.3, +16.1
     - status registers to the ``st_`` outputs
     - The 1.9 ns output budget; at FF the two st_clk delay stages of the shift-mode balancing.
     - Nothing needed.
   * - test_clk
     - setup SS
     - +739.6
     - ``st_clk`` as an output strobed against ``test_clk``
     - The tester's 4 ns budget and the st_clk insertion.
     - Nothing needed.

Release 1.0
-----------

After release 1.0 the report takes the launch edge out of the launching clock's arrival only
where the JSON arrivals hold it: their offset from the path's data arrival time gives the edge
that they include. ``make worst-paths FINAL_RESULTS=<results folder of release-1.0>
RUN_NAME=release-1.0`` wrote ``runs/worst_paths_release-1.0.txt`` from the release's final
database, which equals run signoff7's. It differs from ``runs/worst_paths_signoff7.txt`` only in
its first line and in the clk_q setup path's launch clock arrival, now 367.3 ps (skew -0.2 ps
to the capturing register); every slack is unchanged.
