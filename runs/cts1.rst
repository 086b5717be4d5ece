=====================================================
cts1: clock tree and repair of the frozen RTL, stopped
=====================================================

The run took the frozen RTL (a3f884d) in ``build/flow`` through synthesis, placement, the clock
tree and its repair, and into global routing, on 8 threads. It was stopped twice on purpose:
once in the repair after the tree, which chased misses that a one-corner session does not
show, and once by mistake in global routing, after the route itself had finished. Its findings
changed the flow before run signoff1.

Clock tree
----------

The tree was built from SLVT BUFx12 buffers, with the divider driving its bypass mux from QN,
in a session with the slow corner alone (``CORNERS=slow``). The balancing read these figures,
in ps at SS, mean arrival from the ``clk_ln`` pin:

.. list-table:: Balancing at SS
   :header-rows: 1

   * - Clock
     - Before
     - After
     - Stages
     - Limit
   * - clk_ln
     - 156
     - 349
     - 8
     - 350
   * - clk_h
     - 404
     - 400
     - 0
     - 420
   * - clk_q
     - 384
     - 404
     - 1
     - 420

The clock tree trial of the previous RTL read clk_h at 459 ps in a one-corner session; the
QN drive of the divider and the SLVT buffers took 55 ps off it, and the clk_ln window of the
specification (clk_h less 80 ps, up to 350 ps) now holds clk_ln at 349 ps, 51 ps under clk_h.
Of the 24 macro clock buffers, 20 took BUFx12, 3 BUFx4 and one BUFx2. The second link FIFO's
write clock pin (``clkmacro_18``) was 55 ps early on BUFx2 and got two BUFx2 stages ahead of it,
after which it was within 20 ps.

Repair with both corners loaded
-------------------------------

The repair first ran in one session with both corners, as in the trial. Setup repair found no
violation. Hold repair started from

    [INFO RSZ-0046] Found 3880 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -186.428 | -80945.898 | u_gearbox0/pair_data[3]$_DFF_P_/D

and after 570 iterations stood at -165 ps and -43.4 ns of TNS with 0.6% more area. The same
database in a session with the slow corner alone gave no setup miss (worst +35 ps on clk_h,
+86 ps on clk_ln), and in a session with the fast corner alone 2,398 hold misses at -110 ps
(below). With both corners loaded, the divided clocks' latency up to the divider mixes the
corners, as the tool notes for this kit warn. The run was stopped.

Fix: the tree and the repair became two stages (``make tree``, ``make cts``), and the repair
runs in three sessions of one corner each (``flow/cts_repair.tcl``).

Repair one corner a session
---------------------------

.. list-table:: Repair sessions
   :header-rows: 1

   * - Session
     - Corner
     - Found
     - Result
   * - setup
     - SS
     - no setup violation
     - worst setup +35 ps, worst hold at SS -91 ps
   * - hold
     - FF
     - 2,398 endpoints at -110 ps, -23.2 ns TNS
     - 4,591 hold buffers, +2.3% area, worst hold +10 ps (the margin)
   * - setup
     - SS
     - no setup violation
     - worst setup +35 ps, worst hold at SS +18 ps

Global route
------------

Global routing finished with no overflow on any layer and 512,626 um of wire over 75,135
cells. The stage then began its own repair, again with both corners loaded, and the run was
stopped there by mistake along with another process. Two faults were found in the stage while
it was stopped: it read the SDC that the tree session had written, whose port budgets were
computed with ideal clocks, so the lane inputs would have shown hold misses of the whole clk_ln
insertion delay; and its repair had both corners loaded. The stage now reads the project's SDC
with the built tree (``flow/grt_sdc.tcl``) and repairs in one-corner sessions
(``flow/grt_repair.tcl``).

The early sign-off run on this run's global placement also showed the scan ports of chains 1 to
13 with a zero budget in func mode: ``get_property period`` reads 0 on a generated clock before
timing is updated. The SDC now writes the periods out.
