======================================================
signoff2: shift mode closed in the flow, second pass
======================================================

``make signoff NUM_CORES=12`` ran on a clean checkout of commit 8fe87c5 from 14:11 UTC. That
commit adds, over run signoff1, the hold exception on the synchronizers' first stages in the shift
constraints, hold repair in shift mode at SS and FF after the tree and after global route,
delay stages ahead of the ``st_clk`` port buffer, a buffer on every data port, and an ECO route
that retries past DRT-1231. Two fixes went into the checkout while the run was still in
placement, each before the stage that reads it (the stamps of the earlier stages held):

- 53fafaf, before the tree: the port buffer hook misread an input port's load (a bracket
  mismatch), found by a trial of the tree stage on the previous build.
- da04971, before the repair after the tree: the shift constraints first bounded the
  synchronizer inputs by one clk_ln period, as in functional mode, which a trial repair session
  showed failing the reset inputs' 4 ns tester budget by 3.7 ns; setup there is now the single
  test_clk cycle.

The run reached a GDS at 17:01. Its sign-off run then found the netlist written from the
layout wrong at the scan ports (below), and was stopped. The ECO stage now renames the port
nets (34dd496), the pending list was brought up to date (ee53fa1), and ``make signoff`` went on
from the ECO stage; the stages before it kept their stamps.

Stages
------

.. list-table:: Stage times on 12 threads
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 6 min 40 s
     - as in signoff1 (frozen RTL a3f884d)
   * - floorplan, macros, taps, grid
     - 2 min 15 s
     - die 178.548 x 143.638 um
   * - global placement, scan stitching
     - 10 min
     - 16 chains: clk_ln 465 flops, clk_h 10 x 624 to 625, clk_q 3 x 636 to 637, byte clocks 98 each
   * - resizing, detailed placement
     - 4 min 10 s
     -
   * - tree (slow corner alone)
     - 8 min 30 s
     - balanced at SS: clk_ln 349, clk_h 400, clk_q 404 ps; st_clk 6 delay stages; 32 scan port buffers
   * - repair: setup SS, hold FF, shift hold SS and FF, setup SS
     - 16 min
     - 2,398 func hold misses mended with 4,580 buffers; shift mode 157 misses at SS (678 buffers) and 178 at FF (808 buffers); worst setup +35 ps
   * - global route
     - 10 min 20 s
     - no overflow on any layer, 517,899 um
   * - repair at global route: setup SS, hold FF, shift hold SS and FF, setup SS
     - 13 min 30 s
     - worst setup +4 ps at SS; 68 func hold buffers; shift mode hold +12 ps at SS and +9 ps at FF with no buffer added
   * - detailed route
     - 1 h 27 min
     - 22,000 violations after the first pass, then 3,006, 2,002, 58, 4, 3, 3 and 0; 389,053 um, 777,140 vias; 26.7 GB
   * - fill cells, ECO, final report and GDS
     - 11 min
     - no cell turned by the ECO stage; VDD and VSS each in one piece in the flow's drop analysis

The shift-mode repair added 1,486 hold buffers. Most of them delay the link outputs, whose
registers sit on the byte-clock trees, shorter than the clk_h tree by some 170 ps in shift mode
(292 against 465 ps at SS in signoff1's hold report), while the tester strobes at the mean arrival
of all registers.

Own checks on the global route
------------------------------

``make check-clock CLOCK_STAGE=5_1_grt`` on this run's global-route database passed in shift mode
at both corners and in func mode at FF. At SS in func mode clk_ln read 368 ps against 350, as in
signoff1: the route guides add about 30 ps over the extracted wires.

First sign-off run
------------------

The sign-off run on the first GDS showed the layout mended where signoff1 had failed: VDD and VSS
connected, no LVS short or open, shift-mode hold and output hold met at every corner, and every
port on a buffer. It failed structure, equiv and gatesim, and could not run power and IR:

    fail drivers: 31 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[0], scan_in[10], ...
    fail loop: 15 combinational loops not listed under [[allow]] what = "loop": (hold10820, hold11812, port_scan_out_15), (port_scan_out_0), ...

The tree hook had buffered each scan port by moving the port onto a new net, so the net left
with the logic kept the port's name. The layout was right, but in the Verilog written from it
that net became the port bit itself, which shorted each buffer's input to its output. The ECO
stage now gives each port's net the port's name and renames the other net.

Sign-off
--------

``make signoff`` took 44 min from the ECO stage, the sign-off run beside the own checks. The
verdict was SIGNOFF FAIL: 24 checks passed, ir failed, and rtl, electrical, sdc and record stayed
open on their ``signoff/pending`` rows. Structure, grid, equiv, slack, gatesim (18 of 18), lvs,
drc, routing, power, crossings (7 of 7) and clocks (22 of 22) passed.

.. list-table:: Worst slack, ns (extracted)
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - SS
     - +0.064
     - +0.003
     - +0.768
     - +0.004
   * - TT
     - +0.203
     - +0.010
     - +0.822
     - +0.008
   * - FF
     - +0.259
     - +0.004
     - +0.853
     - +0.004

.. list-table:: Failing and open checks
   :header-rows: 1

   * - Check
     - Items
     - Cause
   * - ir (failed)
     - drop 7.40% on VDD (51.8 mV) and 7.66% on VSS (53.6 mV) against 3%, worst at the lane 0 and lane 1 deskew buffers on the west
     - not traced yet; the drop is 1.6 to 7.4% across the die, and one source point a bump and the M8 and M9 strap width are the first suspects
   * - electrical (open)
     - slew at FF in func and shift mode: 5 pins at 321.4 ps against 320 ps, the loads of ``u_steer/place4376`` (BUFx10, 95 loads)
     - the flow repairs slew in its slow-corner sessions alone, so the fast corner's lower limit is not seen
   * - rtl (open)
     - 45 lane merge registers called different, 54 unmatched, 588 undecided
     - the synthesis joins the lane merge's four lane words into two of double width, and the check pairs registers by name; a yosys induction proof of the lane merge with the names mapped back found all 566 points equal
   * - sdc (open)
     - scan ports in func mode and every port in shift mode without a budget in the locked limits
     - the locked limits give none; the specification gives 40% of the clock's period
   * - record (open)
     - no ``runs/signoff.csv``
     - ``make signoff`` ran without ``--record``, which it now passes

Other figures: 76,718 placed cells, 10,280 um2 of cell area, 389,053 um of wire and 777,140 vias,
DRC clean on the 54 windows the deck ran on, power 70.9 mW of which 52.3 mW in the macros, bench,
coverage and mutants as in signoff1 (frozen RTL).

Own checks on the final layout
------------------------------

``make own-all`` passed every check and every damaged-input case (5 and 5).

.. list-table:: Clock tree, func mode, SS, ps (extracted)
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Limit
   * - clk_ln
     - 336
     - 10
     - 350, skew 80
   * - clk_h
     - 367
     - 62 (43 registers alone)
     - 420, skew 80
   * - clk_q
     - 375
     - 38
     - 420, skew 80

Crossing skew at SS in func mode: clk_ln to clk_h 30 to 50 ps, clk_ln to clk_q 32 to 48 ps, clk_h
to clk_q -26 to 14 ps, clk_q to clk_h -40 to -5 ps; the whole report, with FF and shift mode, is
``clock_skew_signoff2.txt``. All 16 scan chains of the final netlist returned their pattern, the
SLVT share was 2.5% of cells and the utilization 53.4% (10,406.9 um2 of cells in 19,498.4 um2 of
core less macros).

Next
----

- Trace the static drop: source points over each bump's pad, strap width and pitch on M8 and M9.
- Repair slew at the fast corner in the flow's hold session, or upsize the one steering buffer by ECO.
- At the next synthesis, keep the lane merge's lane words apart (packed arrays or no memory
  widening), so that the rtl check pairs its registers.
- Run ``make signoff`` with ``--record`` from a clean checkout of the current commit.
