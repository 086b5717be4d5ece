=================================================
respin1: the release 2.0 flow's first full build
=================================================

Run respin1 is the first build of the release 2.0 flow in this checkout's build folder: change 1
in the RTL, the spare groups, the scan order along the tree, setup repaired to +30 ps at
global route, and the post-route hold stage. It ran in three makes, each on 8 or 12 threads,
as the parts of the flow were merged:

1. ``make groute NUM_CORES=8`` at commit 9d60803, from global placement (synthesis and
   floorplan of run base-grt, commit fe23449, whose inputs are unchanged) through the tree.
   It was ended right after the tree, since the scan order had been merged meanwhile.
2. ``make groute NUM_CORES=8`` at commit f2ec9ed: the tree reported its inputs unchanged, and
   the repair stage (with the scan order) and global routing ran.
3. ``make final NUM_CORES=12`` at commit 76080a3: detailed route, the ``eco`` stage, the
   post-route hold stage and the final steps.

No input of a stage changed after its part ran, which the stage stamps show. Run base-grt is the
same folder one step earlier: the folded RTL at commit fe23449 through global route, without
spares, scan order or the setup margin.

Placement and the tree
======================

The spare step placed the same groups as run spares-trial, which took the same synthesis and
floorplan::

    spares: 48 groups, 720 cells (24 moved off macros and blockages, 54 sites off the core)
    spare coverage round 2: 0 points out of reach, worst flop 17.61, nand 19.20, nor 18.18, ...
    spares: 62 groups, 930 cells after 14 added

The scan order found 811 hops across leaves, 224 of them with 5 ps of skew or more, the longest
hop 110.4 um. ``runs/respin1_spares.png`` is the placement at global route with the spare groups
marked (red on the grid, blue added by the coverage step; ``make spares-picture
SPARES_STAGE=5_1_grt``).

.. list-table:: Hold buffers by session and class through global route (``make hold-buffers``)
   :header-rows: 1

   * - Session
     - Buffers
     - Macro input
     - Crossing
     - Chain hop
     - Scan port
     - Other
   * - tree, func FF
     - 2,936
     - 1,155
     - 1,369
     - 61
     - 15
     - 336
   * - tree, func SS
     - 25
     - 0
     - 0
     - 0
     - 0
     - 25
   * - tree, func TT
     - 2
     - 0
     - 0
     - 0
     - 2
     - 0
   * - tree, shift SS
     - 63
     - 0
     - 0
     - 0
     - 34
     - 29
   * - tree, shift FF
     - 421
     - 4
     - 0
     - 0
     - 111
     - 306
   * - global route, func FF
     - 4
     - 1
     - 0
     - 2
     - 0
     - 1
   * - global route, func SS
     - 20
     - 0
     - 0
     - 0
     - 0
     - 20
   * - global route, other sessions
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 3,471
     - 1,160
     - 1,369
     - 63
     - 162
     - 717

No link output took a buffer. Against release 1.0's 5,218 (1,880 on hops inside chains, 221 on
scan ports; runs/hold_buffers.rst) the count fell by 1,747, all of it in the chain hops.

Global route
============

Global routing had no overflow (21.6% of the resources used, 524,309 um). The repair sessions
at global-route parasitics ended as below (worst slack, ps, from each session's log):

.. list-table:: Worst slack after each session at global route
   :header-rows: 1

   * - Session
     - Setup, own corner
     - Hold, own corner
   * - setup, SS (margin 30 ps)
     - +30.59
     - +0.18
   * - hold, func FF / SS / TT
     - +309.28 / +30.59 / +235.85
     - +10.13 / +10.66 / +15.82
   * - hold, shift SS / FF
     - +744.21 / +825.43
     - +30.08 / +10.13
   * - setup, SS, last
     - +30.59
     - +10.66

The first setup session resized 101 cells (99 of them to a faster threshold voltage) to reach
the margin. In run base-grt, with no margin, the global-route estimate read +0.39 ps and left 61
endpoints under +30 ps. Cell area after global routing was 10,344.9 um2 without the 126.7 um2 of
tap cells, spares included (the sum of the cells' LEF areas, which gives release 1.0's
sign-off figure of 10,362.9 um2 on its final database), and 1.91% of the cells were SLVT (1.79%
after the tree).

Detailed route
==============

Detailed routing on 12 threads ended with 0 violations, 395,563 um of wire and 791,700 vias, in
1 h 37 min (peak 28.7 GB), against 1 h 17 min for release 1.0's. The ``eco`` stage turned no
cell and renamed the 32 scan port nets.

Post-route hold stage
=====================

The stage's first timing of the routed database (round 0, OpenRCX extraction, each corner and
mode in a session of its own) read:

.. list-table:: Round 0, worst slack in ps (endpoints under +6 ps), ``build/flow/hold/hold_stage.tsv``
   :header-rows: 1

   * - Mode
     - Hold SS
     - Hold TT
     - Hold FF
     - Setup SS
   * - func
     - +4.06 (6)
     - +12.97 (0)
     - +4.31 (2)
     - +63.92
   * - shift
     - +29.78 (0)
     - +17.83 (0)
     - +4.31 (2)
     - +740.38

The six at SS are status outputs behind ``st_clk`` (``st_lost_b_count[2]`` worst), the two at
FF are SRAM write data inputs (deskew lane 3's buffer and decoder 2's buffer). Setup at SS read
+63.9 ps, against +43.0 ps at release 1.0.

The clock report failed one item at SS in func: the clk_ln insertion delay read 352 ps against
the 350 ps limit (469 registers, latest sink 356 ps). The tree had balanced the clk_ln
registers to 356 ps at placement parasitics. Release 1.0's tree read 352 ps at the same point
and 341 ps extracted. A balancing stage (BUFx2) is worth about 24 ps here: a scratch
tree (``make tree`` in a folder of its own from this run's placement) with the loop capped 15
ps lower stopped after seven stages at 332 ps after balancing. That would leave the insertion
limit with room, but it would move the clk_ln registers about 24 ps earlier against clk_h, whose
crossings read +36 to +60 ps at SS and +44 to +65 ps at FF in round 0 against the 80 ps limit,
and the worst pairs start at ``rst_h``. The change was not kept. A finer last stage is needed,
and the insertion delay of clk_ln is open.

Round 1 repaired the eight endpoints in three sessions, func SS (six status outputs, one BUFx2
each) and func FF (the two SRAM inputs, two BUFx2 each); the shift sessions found nothing left
to repair. The ten buffers' 18 nets were then routed with 76,300 nets held
(``eco/held_route.py route``, 8 threads). The router reached one M2 short in its first
iteration and kept it through 16 further iterations, up to 27.5 GB, over 18 minutes. The run
was ended there by hand, so the stage has no round 1 timing, and the final steps, the hand-off
and the sign-off did not run on this build. The short's place and nets were not read. The
results up to the ``eco`` stage are kept.

After the run
=============

- The short lay between the held net ``entry_data[135]`` and a new buffer's net. The held-net
  route now frees a held net that the router's report pairs with a routed net and routes it
  again; run hold-stage2 took round 1 up again on this run's databases and ended it with 0
  violations and every corner and mode at +6.21 ps or more (runs/hold_stage.rst).
- The tree now trims the clk_ln stages after legalization: past 348 ps, the last stage takes
  LVT, then the one before it, and so on (``flow/cts_post.tcl``). On this run's placement the
  first swap took the clk_ln mean from 356 to 347 ps, and a second one, in a scratch tree with a
  345 ps limit, to 341 ps (6 to 9 ps a swap, against 24 ps a stage). The build after this run
  keeps the one swap.

Open
====

- No sign-off, own checks, hand-off views or power and area figures of a final database of this
  run; its clk_ln insertion delay stays 352 ps at SS, since the trim came after it.
