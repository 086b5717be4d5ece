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
(input C) and its net are not touched (review case E2). Synthesis buffers that the flow had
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
     - global routing of nets that repair made, detailed routing, fill (``5_route.odb``)
   * - ``eco1-final``
     - the release's final steps on it: ``6_final.odb``, its DEF, netlist, SPEF and GDS

The ECO stages run on four threads, and detailed routing on twelve, whatever ``NUM_CORES`` is.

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

Open
====

The ECO has no routed database yet, so nothing after ``eco1-hold`` has run: no extraction,
timing before and after, picture of the ECO region, hand-off views, own checks on the ECO's
database, chain table, or sign-off of ``cheonan_css_eco1`` beyond the checks that need only the
sources (lock, design, bench, faults and mutants passed on the patched copy).

Detailed routing of the whole routed database is not an incremental route: each iteration
worked over every region of the die, and its scan-enable pins hit DRT-1231 one at a time. The
routing stage now holds every routed net as special wiring while the router runs
(``eco/eco1_route.py hold``, ``eco/eco1_route.tcl``, ``eco/eco1_route.py restore``): each held
net's wires are copied as special shapes, its guides are set aside (the router stops on a
special net's guides, DRT-0218), and afterwards the special shapes go and the guides come back.
In the trials on the database after the hold sessions, 78,056 nets were held and the 51 nets
without wires were routed alone: 664 um of wire, 1,311 vias, 138 violations after the first
iteration and none after the fourth, in under two minutes of routing on twelve threads. Every
trial then ended with a segmentation fault inside ``detailed_route`` after "Complete detail
routing", before the database was written: with the held wires detached or left on their nets,
with the held vias as vias or as one rectangle a layer, run from Python or from a Tcl session.
No routed ECO database came out of it yet. The stage as committed is the last of these trials,
and it stops there. The sign-off tool's notes on ECOs describe the same crash from a database and
route the held design from its DEF in a scratch session, splicing the new wiring back; that is
the next attempt.
