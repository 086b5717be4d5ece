==========================================================
signoff1: first full pass from a clean checkout, to GDS
==========================================================

``make signoff NUM_CORES=8`` ran on a clean checkout of commit 3523e4c, with an empty HOME,
from 06:04 UTC. It built the frozen RTL (a3f884d) through every stage to a detailed route with
no violation in 2 h 33 min. The run was then stopped before its final stage, and the checkout
was brought to commit 88a2f96 for every file but the three clock tree hooks
(``flow/cts_prepare.tcl``, ``flow/cts_post.tcl``, ``flow/cts_repair.tcl``): that commit added the
ECO stage that mends the fault described below, the clock check and the list of crossings. The
stages up to routing had the same inputs at both commits, so their stamps held and
``make signoff`` went on from the ECO stage.

Stages
------

.. list-table:: Stage times on 8 threads
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 7 min 50 s
     - 70,142 cells (sign-off count), 8,932 registers
   * - floorplan, macros, taps, grid
     - 2 min 20 s
     - die 178.548 x 143.638 um, core 174.474 x 139.320 um
   * - global placement, scan stitching
     - 8 min 50 s
     - 16 chains: clk_ln 465 flops, clk_h 10 x 624 to 625, clk_q 3 x 636 to 637, byte clocks 98 each
   * - resizing, detailed placement
     - 3 min 50 s
     -
   * - tree (slow corner alone)
     - 6 min 40 s
     - balanced at SS: clk_ln 349, clk_h 400, clk_q 404 ps (placement parasitics)
   * - repair: setup SS, hold FF, setup SS
     - 11 min 50 s
     - no setup miss; 2,398 hold misses at -110 ps mended with 4,591 buffers (+2.3% area)
   * - global route
     - 10 min 30 s
     - no overflow on any layer, 512,626 um
   * - repair at global route: setup SS, hold FF, setup SS
     - 8 min 30 s
     - 16 setup misses mended by 5 threshold swaps, worst setup +4 ps at SS; 71 hold buffers, worst hold +10 ps at FF
   * - detailed route
     - 1 h 31 min
     - 22,047 violations after the first pass, then 2,862, 2,267, 90, 8, 5, 5 and 0; 385,251 um, 766,586 vias
   * - fill cells
     - 30 s
     -

Global route usage was 43.7% on M2, 39.3% on M3, 13.0% on M4, 7.9% on M5, 7.3% on M6 and
0.4% on M7.

Own checks on the global route
------------------------------

While detailed routing ran, the own checks ran on the global-route database of this run
(``5_1_grt``, parasitics estimated from its route guides; the scan check on a netlist written
from it).

.. list-table:: Clock tree, func mode, mean insertion from the clk_ln pin and skew within each domain (macro clock pins included), ps
   :header-rows: 1

   * - Clock
     - SS insertion
     - SS skew
     - FF skew
     - Limit
   * - clk_ln
     - 368 (missed)
     - 9
     - 7
     - 350, skew 80
   * - clk_h
     - 403
     - 76 (57 registers alone)
     - 58
     - 420, skew 80
   * - clk_q
     - 411
     - 42
     - 30
     - 420, skew 80

clk_ln was balanced to 349 ps with placement parasitics, and the global route's wires add
19 ps; the balancing needs that margin. At FF every figure passed.

.. list-table:: Skew at the crossings, capture less launch, ps (inter-domain skew report)
   :header-rows: 1

   * - Crossing
     - Pairs
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - clk_ln to clk_h
     - 718
     - 34 to 62
     - 51 to 75
     - -40 to -13
     - 10 to 35
   * - clk_ln to clk_q
     - 253
     - 36 to 55
     - 45 to 61
     - -32 to -13
     - 8 to 23
   * - clk_h to clk_q
     - 2,319
     - -30 to 19
     - -25 to 9
     - -23 to 25
     - -22 to 12
   * - clk_q to clk_h
     - 65,787
     - -49 to -6
     - -30 to 3
     - -55 to -13
     - -33 to 0

All crossings are within 80 ps, against 98 to 123 ps in the clock tree trial. The scan shift
simulation returned the pattern through all 16 chains. The SLVT share was 2.5% of cells and
the utilization 52.8% (10,296.8 um2 of cells in 19,498.4 um2 of core less macros).

A sign-off run of the netlist checks on the same database (``--only
size,equiv,structure,crossings,macros,grid,rtl``) passed size (70,142 cells against 100,000),
equiv, structure, crossings (7 of 7) and macros, and failed two:

- grid: the cells added by the tree and repair were not yet tied to the supplies (the final
  report stage ties them), and the clk_q bypass mux was cut off from VDD and VSS. The tree hook
  had moved it beside its divider with its old orientation, MX in an R0 row, so its rails lay on
  the neighbouring rows' supplies. The ECO stage turns it and routes its five nets again; the
  tree hooks now set the orientation themselves for the next run.
- rtl: 45 registers of the lane merge differ from the RTL (byte positions 5 to 9 of lane 1
  and their tags), and 532 points stay undecided (README, open items).

ECO and final stage
-------------------

The ECO stage turned the clk_q bypass mux (``u_clock_gen/u_q_mux/u_and_or``, MX to R0) and
removed the wires of its five nets, but the router then stopped 11 minutes in:

    [ERROR DRT-1231] Pin u_fifo_b/side_last\[62\]$_DFFE_PP_/SE does not have access point

on a net the stage had not touched, so ``make signoff`` stopped at the ECO stage. To reach a
whole sign-off run in the time left, the final stage (fill, final report, GDS) ran on the
routed database before the ECO, in a folder of its own (``build/flow_pre``), with the mux still
mis-turned. Its final report wrote ``6_final.odb``, the DEF, the netlist and the SPEF, and then
stopped in the flow's own drop analysis on the same fault:

    [WARNING PSM-0039] Unconnected instance u_clock_gen/u_q_mux/u_and_or/VDD at location (19.062um, 71.280um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The GDS was then streamed from that DEF (``do-gds``, 18 s) with the kit's layer map. The
picture ``signoff1.png`` shows it on M4 to M7.

Sign-off
--------

``signoff run`` ran whole on that layout, in func and shift mode, with a copy of the
configuration whose ``odb`` and ``gds`` point into ``build/flow_pre`` (about 40 minutes). The verdict was
SIGNOFF FAIL: 20 checks passed, sdc was open on its listed items, frozen, antenna, rebuilt,
levels and faults had nothing to judge, and eight failed. Every failing item is in
``signoff/pending``.

.. list-table:: Failing checks
   :header-rows: 1

   * - Check
     - Items
     - Cause
   * - grid, routing, lvs, ir
     - VDD and VSS of the clk_q bypass mux cut off; one VDD to VSS short on M1 at (18.792, 71.280) um; IR not measured since the nets are not in one piece
     - the mux was moved by the tree hook with its old orientation (above)
   * - slack
     - shift-mode hold -104 ps at SS (25 endpoints, link FIFO pointers into their synchronizers), -98 at TT, -97 at FF; shift-mode output hold -63, -56, -52 ps
     - the flow repairs func mode alone, and the shift constraints lack the synchronizer hold exception
   * - electrical
     - scan_in[14] and scan_out[4] meet logic without a port buffer
     - the stitching connects them after the ports were buffered
   * - rtl
     - 45 lane merge registers differ from the RTL, 532 points undecided
     - not found (README, open items)
   * - record
     - no ``runs/signoff.csv``
     - the baseline is recorded once the faults above are mended

Functional mode met timing at every corner with extracted parasitics:

.. list-table:: Worst slack, func mode, ns
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +0.061
     - +0.027
   * - TT
     - +0.233
     - +0.015
   * - FF
     - +0.278
     - +0.003

Other figures of the run: 75,208 placed cells, 10,170 um2 of cell area, 385,252 um of wire and
766,586 vias, no router violation, DRC clean on the 54 windows the deck ran on (25,378 markers in
18 rules that stock blocks break too, not judged), gatesim 18 of 18, clocks 22 of 22 (clock-pin
slew at typical within 60 ps), crossings 7 of 7, power 70.8 mW of which 52.3 mW in the macros
(the requirements' macro powers), bench 28.27 Gbit/s, coverage 99.4% lines and 97.5% branches,
mutants 93.3% and 90.0%.

Own checks on the final layout
------------------------------

``make own-all`` on ``build/flow_pre`` passed every check and every damaged-input case (5 and 5).
The clock check read the final SPEF:

.. list-table:: Clock tree, func mode, ps (extracted)
   :header-rows: 1

   * - Clock
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
     - Limit
   * - clk_ln
     - 336
     - 10
     - 183
     - 8
     - 350, skew 80
   * - clk_h
     - 368
     - 61 (43 registers alone)
     - 227
     - 47
     - 420, skew 80
   * - clk_q
     - 375
     - 35
     - 226
     - 24
     - 420, skew 80

Crossing skew at SS: clk_ln to clk_h 29 to 50 ps, clk_ln to clk_q 32 to 47 ps, clk_h to clk_q
-26 to 12 ps, clk_q to clk_h -40 to -5 ps; at FF 43 to 63, 39 to 50, -24 to 3 and -25 to 4 ps.
The whole report, with shift mode, is ``clock_skew_signoff1.txt``. The scan shift simulation
returned the pattern through all 16 chains of the final netlist, the SLVT share was 2.5% of
cells and the utilization 52.8%.

Next
----

- Rebuild from the tree stage with the orientation set by the tree hooks, which removes the
  grid, routing, LVS and IR misses, and make the ECO stage survive DRT-1231 by removing the
  named net's wires too.
- Add the synchronizer hold exception to the shift constraints, and repair shift-mode hold in
  the flow (constraints with ``scan_en`` left free).
- Buffer the scan ports after stitching.
