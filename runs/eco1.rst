=========================================
Change 1: lane lock-loss interrupt (ECO)
=========================================

Bit 5 of the interrupt enables in vendor data byte 2, reserved at release 1.0, enables a lane
lock-loss event (interface description, status section). The change is made on release 1.0
(commit 07a5aa1) as an ECO: the frozen RTL, bench and constraints stay as they are, and
``eco/status.patch`` is applied to a copy in ``build/eco1/src`` together with the model, bench and
case patches. The copy is synthesized with the release's synthesis script, and the netlist change
is applied to the release's final database by the stages of ``eco/eco.mk``. The runs below were
made in one checkout's build folder, not from a clean checkout, with the stages' scripts as
committed with this record.

ECO list
========

``eco/eco1_list.py`` compares the patched synthesis, as OpenROAD links it, with the release's
final netlist and writes ``eco/eco1.list`` (``make eco1-list`` writes it again and compares). Only
the status unit differs between the two syntheses. In the parser's output stage, the bit-5 pending
and active enable registers and their load logic were in the release's synthesis too, and the
flow removed them as unloaded; they come back with the synthesized names. Synthesis renumbers
every gate of the status unit, so there the list takes the new registers and the gates that read
only them, registers and ports (the fall detector), and joins the fall and ``irq_enable[5]`` into
the interrupt's OR in one AO21 ahead of the B input of the OA211 that drives ``st_irq``'s D. That
input is the OR of the enabled events and of the first cycle after reset, so the reset term
(input C) and its net keep their connections (review case E2); the net's wire is routed again
at the routing stage, since it crossed a new register (Results). Synthesis buffers that the flow had
removed are not added.

.. list-table:: Cells added (22)
   :header-rows: 1
   :widths: 30 12 58

   * - Cells
     - Count
     - Function
   * - SDFHx1_ASAP7_75t_L
     - 6
     - ``irq_enable[5]``, ``pending_irq_q[5]`` (parser output stage), ``lock_last[0..3]``
       (status unit, no reset)
   * - OA21x2, OA211x2 (2), AO21x1 (2), NAND2x1 (2), OR2x2, NOR2x1, OR3x1
     - 10
     - load muxes of the two enable registers with their synchronous reset
   * - INVx1
     - 1
     - ``irq_enable[5]`` from the register's QN
   * - INVx1 (2), OAI22x1, AO221x1
     - 4
     - fall detector: a bit of ``lock_last`` at 1 and the same bit of ``st_lock`` at 0
   * - AO21x1
     - 1
     - the lock-loss term in the interrupt's OR

Stages
======

.. list-table:: Stages of ``make eco1`` (``eco/eco.mk``), each saving a database in
   ``build/eco1/flow/results``
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``eco1-src``, ``eco1-synth``
     - the patched copy, and its synthesis with the release's script and settings
   * - ``eco1-list``
     - the ECO list from that synthesis and the release's final netlist, compared with the
       committed ``eco/eco1.list``
   * - ``eco1-netlist``
     - ``eco1_1_netlist.odb``: the release's final database with its fill and decap cells
       removed, the 22 cells created and connected, inputs from release nets taken on the
       buffered copy of the net whose driver lies nearest (never a net of ``st_irq``'s reset
       term), each register's clock on the nearest clk_q leaf buffer, its scan enable on the
       net of the nearest release register, and two registers stitched into each clk_q chain
       where the detour is shortest. Every release cell is locked while the new cells are
       legalized, and the script stops if one moved. The changed nets lose their wires and are
       routed globally.
   * - ``eco1-hold``
     - five sessions with one corner and mode each, as the release's repair after global
       routing (func FF, SS, TT; shift SS, FF; 10 ps margin, the shift sessions with the
       tester inputs' earliest arrival 60 ps early). Every net and cell of the release is marked
       don't-touch, so repair buffers can go only on the 51 nets that touch a new cell.
   * - ``eco1-route``
     - global routing of nets that repair made, detailed routing of the changed nets alone in a
       scratch design where every other net is held (below), their wires copied into the ECO
       database, the corner fix (below), and fill (``5_route.odb``)
   * - ``eco1-final``
     - the release's final steps on it: ``6_final.odb``, its DEF, netlist, SPEF and GDS

The ECO stages run on four threads, and detailed routing on ten, whatever ``NUM_CORES`` is.

.. code-block:: text

   eco: scan_in[11]: u_status/st_corr_count[7] > u_status/lock_last[1] > u_status/lock_last[0] > u_status/st_corr_count[8], 1.406 um more, 514 flops
   eco: scan_in[12]: u_status/corr_last[14] > u_status/lock_last[2] > u_status/lock_last[3] > u_status/st_corr_count[14], 14.432 um more, 514 flops
   eco: scan_in[13]: u_parser/u_output/pay_data[108] > u_parser/u_output/irq_enable[5] > u_parser/u_output/pending_irq_q[5] > u_parser/u_output/pay_data[104], 48.806 um more, 514 flops
   eco: u_parser/u_output/_2903_/B on u_parser/u_output/net5886 (17.489 um)
   eco: u_parser/u_output/_2788_/C on u_parser/u_output/net5886 (13.85 um)
   eco: u_status/eco1_irq_term/B on u_status/_0437_ (8.92 um)
   eco: 22 cells added, 29 release nets changed

(from the log of ``eco1-netlist``, register names shortened; ``net5886`` is the parser's copy of
the inverted reset that loads the two enable registers)

Every hold session found no endpoint below its 10 ps margin (RSZ-0033), so the ECO added no
repair buffer. In a scratch session on the first build's database after its FF session, with
global-route parasitics at FF, the new registers' D inputs had 42.6 to 73.2 ps of hold slack and
``st_irq`` 62.4 ps.

What failed on the way
======================

- The first hold sessions estimated wires from the database's guides and then ended the global
  router's incremental mode, which saved every net's route again, more finely: 3.7 million
  guides became 6.7 million in one session, and the database grew from 231 MB to 3.5 GB over
  five. Detailed routing then started at 24 GB and passed 43 GB on eight threads in its first
  iteration, and was stopped. The hold sessions now estimate from the guides without starting
  the router, and the routing stage routes any repair buffer's nets globally.
- Detailed routing of the routed database takes every net again: its first iteration took 30
  minutes on four threads, and each later one about as long, so routing runs on twelve.
- The router stopped at the end of its first iteration with DRT-1231 (a pin without an access
  point) on the scan enable of ``u_steer/gen_bank[3].gen_row[7].entry[30]``, a pin that the ECO
  did not touch. The routing script then removes that net's wires and starts the router again,
  as the release's ECO stage script would. The second start passed that pin, and reached 841
  violations after its first iteration and 625 after its second, then stopped with DRT-1231 on
  the scan enable of ``u_steer/pack_q[47]``, also untouched, and started a third time. It was
  stopped there, about 65 minutes into routing on twelve threads, since it could not end before
  this record was due.

- The first version of the scratch-design route left out the wires' patches. The path iterator
  that ``eco1_route.py`` read the held wires with gives no patches, so the scratch design had
  none of the held nets' 127,960, and the router could lay the changed nets over them. The copy
  read each routed patch through the wire's shape, which returns an empty box for a patch, and
  wrote it as a zero-size box at the origin. A trial that compared the copied wires with the
  scratch design's shape by shape read the patches the same empty way on both sides, so it
  matched (51 of 51 nets, 2,423 shapes) and hid both faults. The first whole sign-off of the ECO
  database found them: ``lvs`` and ``drc`` failed on 203 database shapes at the origin that the
  GDS lacks, 7 shorts between changed nets and release nets next to new cells (for example
  ``st_lock[2]`` to ``u_status/_0030_``), 35 V1 enclosure errors by M2 (V1.M2.EN.2) at the new
  cells' pins, and one corner-to-corner spacing error each on M2 and M3. Both scripts now take
  a patch's offsets from the wire's data, where they follow its opcode (the decoder gives them
  only to C++), and the ECO was routed again.

- With the patches in place, the next sign-off still found the same 7 shorts, and one M2
  corner-to-corner error beside a new scan flop. The scan flop (SDFHx1) carries its D, SI and
  SE pins and obstructions on M2 and V1, and 16 release nets had M2 wires over the sites that
  the flops took, which held only fill at release 1.0. The router treats both the held wires and
  the cells as fixed and does not check them against each other. ``eco1_route.py`` now finds
  every release net with a wire on M1 or V1 over a new cell's metal on that layer, or on M2
  within 30 nm of it (M2's spacing is 18 nm, its corner rule 20 nm), and routes it again with its
  release guides instead of holding it; the copy replaces its release wire.

- The sign-off after that, run eco1-record (stages of commit abe4cd0), ended SIGNOFF FAIL with
  29 checks passed: ``lvs`` passed, and ``routing`` failed on 13 corner-spacing markers (4 on
  M2, 9 on M3) and ``drc`` on corner-to-corner spacing: one
  error on M2 and three on M3 (M2.S.6, M3.S.6, 20 nm) in the deck's sampled windows, each
  between a shape of a routed net and a held via or patch on the next track, 18 nm apart across
  the tracks and 3 to 8 nm along them. The router keeps the layer's spacing from the held
  shapes, which are fixed, but not the corner rule, which it keeps between the nets that it
  routes. ``eco/eco1_route_check.py`` finds such pairs in the scratch design after routing: on
  that route it found 36 held nets, every one a corner pair 18 nm across and 1 to 8 nm along,
  the four of the sign-off among them. A nub of 2 nm outside each corner of every held shape
  on M2 and M3, to make the router keep the corner rule, was tried once in a scratch session
  and stopped: the first iteration had 893 violations at 70%, against 138 without the nubs.
  Routing the 36 held nets again in a second round, with every other net held, was tried next
  and stopped: the second round found 42 held nets too near those 36, since each release net
  routed again brings new line ends beside held wires all along its length. Routing the routed
  side of each pair again was tried last: the first round left 56 pairs on 21 of the 67 routed
  nets, and the second round routed those 21 with a nub of 2 nm outside each of the 56 held
  corners. The router then kept 8 violations on M2 (2 end-of-line, 3 spacing, 3 end-of-line
  keep-out) through 60 iterations, its later iterations slowed to minutes, and it was stopped.
  The stage now routes once and writes the pairs that are left, and the corner fix (below)
  mends what the router's checker finds.

Detailed routing of the whole routed database is not an incremental route: each iteration
worked over every region of the die, and its scan-enable pins hit DRT-1231 one at a time.

Routing the changed nets alone
==============================

The routing stage now routes the nets without wires alone. ``eco/eco1_route.py`` writes a held
design as DEF, in which every routed net is special, its wires copied as special shapes that the
router treats as fixed and its guides left out, since the router stops on a special net's guides
(DRT-0218). ``eco/eco1_route.tcl`` reads that DEF with the kit's LEFs and the changed nets'
guides into a scratch design and routes it, and ``eco/eco1_copy_wires.py`` copies the routed
nets' wires, opcode by opcode, into the ECO database, whose other wires are not touched.
Holding the nets in the database itself routed them as well, but ``detailed_route`` then ended
in a segmentation fault every time before the database was written (from Python and from Tcl,
with the held wires detached or left on their nets, the vias as vias or as rectangles), as the
sign-off tool's notes on ECOs describe.

.. code-block:: text

   eco route: 78056 nets held with 127960 patches, 51 to route (29 s)
   [INFO DRT-0199]   Number of violations = 138.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 664 um.
   Total number of vias = 1302.
   [INFO DRT-0267] cpu time = 00:10:19, elapsed time = 00:01:35, memory = 3393.88 (MB), peak = 4796.82 (MB)
   copy wires: 51 nets, 205 patches

After routing, ``eco/eco1_route_check.py`` reads the scratch design and lists each pair of a
routed net's shape and a held shape that lie closer than the layer's spacing side by side, or
closer than the corner-to-corner spacing (20 nm, Euclidean) where they lie diagonally. The stage
is written for rounds (``ECO1_ROUTE_ROUNDS``): the next round would route the routed nets of
those pairs again, every other net held, with a nub of 2 nm outside each held corner of a pair.
Since a second round did not converge (above), the stage makes one round and reports the pairs
that are left in ``build/eco1/route/check_1.log``. The route check reads each wire, via and patch
box on its own, so it also counts corners that lie inside a net's merged shape: it lists 56
pairs where the router's checker, which the sign-off's routing check runs, finds 13.

Corner fix
----------

The 13 markers were read from the router's checker (``drt::check_drc``) on the ECO database over
the routed nets' area: each pairs a routed net with a held net on the next track, 18 nm across
and 0 to 8 nm along, and in 9 of them the routed side is a patch that the router added at a via
landing (5 to 9 nm) after routing, without the corner rule against the held wires. Taking such a
patch away would leave 8 nm or less along, still under 20 nm diagonally.

``eco/eco1_corner_fix.py`` now runs in the routing stage after the copy. It runs the router's
checker over the routed nets' area (grown by 1.5 um, one area of 58.9 by 65.0 um here) in a
session of its own (``eco/eco1_corner_check.tcl``), and for each corner marker on a routed net
adds a patch of the track's width to the routed net's shape, along its track, so that it runs
4 nm beside the other net's shape: the two then face edge to edge at the layer's spacing (18 nm),
which the rules allow, and no corners face. It tries 4 nm of overlap, then 10 nm, then the
other shape's whole length, and last the other net's shape extended the same way. After each
round the checker runs again, and a patch is kept only if its marker is gone and no new marker
lies within 100 nm of it. On this route the first round mended all 13 with 4 nm of overlap, by
patches 4 to 12 nm long on 10 routed nets, and the last check had no marker that the first did
not have (``build/eco1/route/corner.rpt``):

.. code-block:: text

   corner fix: 67 routed nets, checked in 1 areas: (73.6 80.0 132.5 145.0)
   corner fix: 80 markers in the areas, 13 corner markers on routed nets
   corner fix: round 1: u_status/_0106_ M2 patch (80618 138654 80630 138672) clears the marker with u_status/_0106_ u_status/_0672_
   corner fix: round 1: net5854 M3 patch (83412 134047 83430 134054) clears the marker with net5854 u_status/_0484_
   ...
   corner fix: 13 corner markers on routed nets, 13 mended by a patch, 0 left; 0 markers that the first check did not have

The other 67 markers of the area are the checker's on the release's own final database over the
same area, marker for marker (a scratch session ran the checker there): spacing, end-of-line and
width markers where the area's edges cut shapes, and seven corner markers between release nets,
while release 1.0 passed the sign-off's routing check, which reads its own tiles. So after the
fix the routed nets add no marker to the release's. A first trial that tried the other shape's whole
length first needed a second round for 5 of the 13 (new markers beside patches up to 1.5 um
long) and left patches up to 733 nm long, so the order now starts with the shortest patch.

Release nets whose wires pass over a new cell's metal (M1 and V1 as drawn, M2 within 30 nm)
are not held but routed again with their release guides, as the sign-off tool's notes on ECOs
advise for nets in the way. There were 16: a net of the scan-enable tree, ``net5854``, seven
parser nets and seven status-unit nets, none of them a clock net; so the router took 67 nets,
the 51 changed ones and these 16.

Both scripts carry the wires' patches (``RECT`` in DEF), the short pieces of metal that the
router adds where a via's landing is too small: the held design gives each held net's patches
as special shapes, 127,960 of them, and the copy writes each routed net's patches (205) with
their offsets from the wire's data. The first version of both left them out (below). After the
fix the route gave the figures above; before it, 0 violations after four iterations too,
664 um and 1,307 vias.

Results
=======

``make eco1`` ended with the ECO's final database (``6_final.odb``, its DEF, netlist, SPEF and
GDS) in this checkout's build, with the stages of commit 933e550, and ``make eco1-handoff`` wrote
views equal to the committed ones. Run eco1-record2 is ``signoff run
signoff/cheonan_css_eco1.toml --record`` on it (its own ``--out``); the figures that it wrote to
``runs/signoff.csv`` are those of run eco1-record, so the file did not change:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    6 of 6 items passed, 107 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  bench        18 of 18 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 333 s
   PASS  crossings    7 of 7 items passed, 404 s
   PASS  grid         7 of 7 items passed, 421 s
   PASS  frozen       5 of 5 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 450 s
   PASS  macros       19 of 19 items passed, 465 s
   PASS  gatesim      24 of 24 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 625 s
   PASS  electrical   13 of 13 items passed, 664 s
   PASS  parasitics   3 of 3 items passed, 668 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  corners      11 of 11 items passed, 672 s
   PASS  power        6 of 6 items passed, 783 s
   PASS  drc          3 of 3 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  exceptions   3 of 3 items passed, 1254 s
   PASS  constrained  19 of 19 items passed, 1254 s
   PASS  clocks       22 of 22 items passed, 1254 s
   PASS  sdc          23 of 23 items passed, 1254 s
   PASS  routing      5 of 5 items passed, 1344 s
   PASS  rtl          7 of 7 items passed, 2292 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 157 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cheonan_css_eco1: 31 passed; not applicable: antenna, levels, record

- frozen: ports, pins, pin order, outline and placement kept against the release's final
  database; cells_added 22, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 67.
- rebuilt: the abstract LEF that ``make eco1-handoff`` writes equals release 1.0's, and the eight
  timing models equal those under ``handoff/eco1``.
- drc: no marker in the judged rules in the deck's 54 sampled windows (default seed). They are
  the windows of run eco1-record: read from the two runs' window files, the M3 extent of each of
  the 54 is the same, and windows 26, 27, 40, 46, 47 and 51 hold the four places of that run's
  corner errors. 76,163 markers lie in the 17 rules that the sign-off does not judge.
- routing: 0 violations of the router's rules, 0 shorts, 0 opens of 78,127 signal nets;
  400,016 um of wire and 797,651 vias.
- setup slack +42.9 ps and hold +2.9 ps, as at release 1.0 (+43.0 and +2.9): the worst paths
  are the release's.

``make eco1-own-all`` on the same database and the patched copy: own checks 8 of 8 passed
(``check-clock``, ``check-scan`` with 16 of 16 chains traced and shifted and clk_q at 514, 514
and 514 flops, ``check-util`` with SLVT 1.9% of cells and utilization 53.8%,
``check-fourstate``, ``check-divider``, ``check-divider-netlist``, ``check-scan-en``,
``check-handoff``), and the 9 damaged-input cases failed as they should.

``make eco1-floorplan-all`` on the same database: the floorplan and scan check passed every
item, the clk_q chains balanced at 514, 514 and 514 flops (review case E1), and its
damaged-database twin failed on the turned macro, the taller die, the moved pin, the cut chain
and the loose supply, as it should (2 passed, 0 failed). ``make eco1-scan-table`` wrote the
release 1.1 chain table of the integration notes from the ECO's final netlist: 8,409 flops in
the 16 chains.

``make eco1-timing``, functional constraints, extracted parasitics (before is the release's
final database):

.. code-block:: text

   before_slow:
   6_final.odb, SS, setup, ps
   u_status/st_irq$_SDFFE_PP0P_/D                       +106.7  from u_clock_gen/rst_h$_SDFF_PP1_/QN (clk_ln)

   after_slow:
   6_final.odb, SS, setup, ps
   u_status/st_irq$_SDFFE_PP0P_/D                       +105.0  from u_clock_gen/rst_h$_SDFF_PP1_/QN (clk_ln)
   u_parser/u_output/irq_enable[5]$_SDFFE_PP0P_/D       +280.1  from u_clock_gen/rst_h$_SDFF_PP1_/QN (clk_ln)
   u_parser/u_output/pending_irq_q[5]$_SDFFE_PP0P_/D    +261.8  from u_clock_gen/rst_h$_SDFF_PP1_/QN (clk_ln)
   u_status/lock_last[3]$_DFF_P_/D                     +3207.1  from u_status/st_lock[3]$_SDFF_PP0_/QN (clk_q)
   u_status/lock_last[2]$_DFF_P_/D                     +3220.3  from u_status/st_lock[2]$_SDFF_PP0_/QN (clk_q)
   u_status/lock_last[1]$_DFF_P_/D                     +3289.3  from u_status/st_lock[1]$_SDFF_PP0_/QN (clk_q)
   u_status/lock_last[0]$_DFF_P_/D                     +3218.6  from u_status/st_lock[0]$_SDFF_PP0_/QN (clk_q)

   before_fast:
   6_final.odb, FF, hold, ps
   u_status/st_irq$_SDFFE_PP0P_/D                        +61.0  from u_status/st_irq$_SDFFE_PP0P_/QN (clk_q)

   after_fast:
   6_final.odb, FF, hold, ps
   u_status/st_irq$_SDFFE_PP0P_/D                        +61.1  from u_status/st_irq$_SDFFE_PP0P_/QN (clk_q)
   u_parser/u_output/irq_enable[5]$_SDFFE_PP0P_/D        +63.8  from u_parser/u_output/irq_enable[5]$_SDFFE_PP0P_/QN (clk_q)
   u_parser/u_output/pending_irq_q[5]$_SDFFE_PP0P_/D     +57.2  from u_parser/u_packets/vendor_data[69]$_DFF_P_/QN (clk_q)
   u_status/lock_last[3]$_DFF_P_/D                       +71.0  from u_status/st_lock[3]$_SDFF_PP0_/QN (clk_q)
   u_status/lock_last[2]$_DFF_P_/D                       +70.0  from u_status/st_lock[2]$_SDFF_PP0_/QN (clk_q)
   u_status/lock_last[1]$_DFF_P_/D                       +41.0  from u_status/st_lock[1]$_SDFF_PP0_/QN (clk_q)
   u_status/lock_last[0]$_DFF_P_/D                       +68.1  from u_status/st_lock[0]$_SDFF_PP0_/QN (clk_q)

The worst clk_q path into ``st_irq`` is launched by ``rst_h`` as at release 1.0 (review case
E2) and has +105.0 ps at SS against +106.7 ps. One of the 16 release nets routed again is
``net5854``, which drives the reset input (C) of the OA211 ahead of ``st_irq``'s D, since it
crossed ``lock_last[3]``; the path of the 1.7 ps was not traced further. It stays within the
record's 2% of the period. The enables' reset paths from ``rst_h`` are the new clk_ln to clk_q endpoints,
and every new D input holds at least +41.0 ps at FF; ``st_irq`` holds +61.1 ps.

.. image:: eco1_region.png
   :width: 600
   :alt: the ECO region over M2 to M4, new cells filled

The picture (``make eco1-picture``, on the database of run eco1-record2) shows M2 to M4 over the
48.9 by 66.6 um that holds the new cells, filled: the status unit's registers and fall detector
at the top left, the interrupt term and the enable's inverter between, and the parser's two
enable registers and their load logic at the bottom right.

Open
====

Run release-1.1 (runs/release-1.1.rst) built the ECO again from a clean clone at commit
c2a6f6a and signed off both configurations with ``--release``.

- The ECO scripts read wires in four places with the same code (the path iterator and the
  patches' offsets in ``eco1_route.py``, ``eco1_route_check.py``, ``eco1_copy_wires.py`` and
  ``eco1_corner_fix.py``). It was left as it is so that the clean-checkout run builds the ECO
  with the stages of run eco1-record2.

After release 1.1 the routing tools of this record left change 1 and became one module,
``eco/held_route.py``, whose sub-commands ``hold``, ``check``, ``copy`` and ``corners`` are the
former ``eco1_route.py``, ``eco1_route_check.py``, ``eco1_copy_wires.py`` and
``eco1_corner_fix.py``, and whose ``route`` runs the sequence of the former routing stage. The
wire is read in one function (``read_wire``) and written in one (``write_wire``). The Tcl parts
are ``eco/held_route.tcl``, ``eco/held_guides.tcl``, ``eco/held_corner_check.tcl`` and
``eco/held_fill.tcl``. The post-route hold stage of release 2.0 routes its nets with it.
