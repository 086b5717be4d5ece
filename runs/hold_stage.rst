=======================
Post-route hold stage
=======================

Release 1.0 signed off with +2.9 ps of hold at FF (decoder 3's SRAM write address, in func and
shift) and +5.3 ps at SS (a status output behind ``st_clk``). Release 2.0 must keep at least
+6 ps after extraction in func and shift at SS, TT and FF, while the flow's repair margins stay
as they are. Release 1.0 lost 7.1 ps between its repair at global route and extraction, so the
last repair has to be made on the routed database with extracted parasitics, and the route
that it needs must not move other wires (design review R2-2).

The stage
=========

``make hold`` runs between ``eco`` and ``final``. The ``eco`` stage now writes ``5_4_eco.odb``,
and the hold stage reads it and writes ``5_route.odb``, which the final steps fill and extract
as before. ``flow/hold_stage.py`` runs the rounds; every timing session has one corner and one
mode loaded, as the flow's repair sessions do.

.. list-table:: Steps of a round
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What it does
   * - extraction
     - OpenRCX with the platform's rules on the round's database (``flow/hold_extract.tcl``), as
       the flow's final report does. The kit has one set of rules, so one SPEF is read at every
       corner.
   * - timing
     - ``flow/hold_timing.tcl`` at SS, TT and FF in func and shift, six sessions with the mode's
       constraints alone and the SPEF: every endpoint under +6 ps with its worst path, and the
       worst hold and setup slack. The clock report (``flow/clock_report.tcl``) runs in the
       same six set-ups with the same SPEF.
   * - repair
     - ``flow/hold_repair.tcl``, one session for each corner and mode that has endpoints under
       +6 ps, in the order SS, TT, FF, func before shift. Each endpoint of that corner and mode
       gets BUFx2 buffers of its own ahead of its pin (``insert_buffer -load_pins``), until the
       session's timing shows +10 ps or four buffers were added, so that no other endpoint's
       path changes. An output port is delayed at the input of the buffer that drives it alone.
       Shift sessions keep the tester inputs' 60 ps margin of the flow's repair sessions. The SS session writes the setup slack at SS of every endpoint that some corner
       found, and no endpoint is given a buffer that would bring it under +50 ps, at 40 ps a
       buffer.
   * - placement
     - Fill within 6 um of each buffer is taken out, every other cell is locked, the buffers are
       legalized, and the fill goes back: a fill cell that no buffer took is put back as it was,
       and what is left of the others is filled again with fill of the same threshold voltage.
   * - route
     - The buffers' nets and the nets that they split lose their wires and guides in the repair
       session and are routed alone with every other net held, clock nets included
       (``eco/held_route.py route``), each guided by the box of its pins grown by 2 um on M1 to
       M6. The route check and the corner fix then look for spacing against the held wires.
       The router runs five iterations an attempt. Where it ends with violations that pair a
       routed net with a held one, which it cannot move, the held nets that its report names
       lose their wires and are routed again with their guides, at most three attempts;
       violations left after that fail the stage.

After each round all three corners are timed again in both modes from a new extraction, and the
stage repeats on what is still under +6 ps, at most three rounds. It fails when setup in func
at SS drops under the budget of +30 ps or more than 1 ps under its value before the stage.

The stage writes ``build/flow/hold/hold_stage.tsv`` (per round, mode and corner: endpoints under
+6 ps, worst hold and setup, buffers added, clock report, minutes),
``hold_stage_endpoints.tsv`` (each endpoint under +6 ps of each round) and
``hold_stage_buffers.tsv`` (each buffer with its endpoint, round, mode and corner). The
databases of round *n* are ``5_5_hold_n_k.odb`` after its *k*-th repair session,
``5_5_hold_n_guides.odb`` after global routing and ``5_5_hold_n.odb`` after the route. The
buffers' own names begin with ``hold_stagen_`` (round *n*), so that the hold-buffer report
counts them with the flow's ``hold`` buffers.

Run hold-stage1
===============

The stage ran on release 1.0's routed database (``5_route.odb`` of the release, copied into
this checkout's build as ``5_4_eco.odb``), with ``make hold NUM_CORES=3 HOLD_ROUTE_CORES=4``.
Round 1 added 11 buffers: one ahead of ``st_lost_b_count[1]`` at SS and ten ahead of the nine
SRAM inputs at FF (two on ``wdata_in[48]`` of decoder 3). The same nine inputs were the shift
mode's at FF, and the shift session found them repaired. After the round every corner and
mode held at least +6 ps, so the stage ended after one round.

.. list-table:: Worst hold slack in ps (endpoints under +6 ps), extracted, from
   ``build/flow/hold/hold_stage.tsv``
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Round
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - 0 (input)
     - +5.30 (1)
     - +12.47 (0)
     - +2.89 (9)
     - +19.53 (0)
     - +16.40 (0)
     - +2.89 (9)
   * - 1
     - +6.30 (0)
     - +12.48 (0)
     - +6.46 (0)
     - +19.53 (0)
     - +16.41 (0)
     - +6.46 (0)

Setup at SS stayed +42.95 ps in func and +739.61 ps in shift, and the clock report passed in all
six set-ups before and after the round. The route took 21 nets (11 new, 10 split): 0
violations after the router's first iteration, 281 um of wire, 0 pairs too near a held shape
and 0 corner markers on the routed nets (3 markers of the release's own wiring in the checked
areas). The buffers moved at most 2.7 um in legalization.

.. code-block:: text

   held route: 78075 nets held with 128088 patches and 0 nubs, 21 to route, 0 of them held nets over new cells and 0 routed again, 21 guided by their pins' box (99 s)
   [INFO DRT-0199]   Number of violations = 0.
   copy wires: 21 nets, 18 patches, 0 held wires replaced
   route check: 0 pairs, 0 of the 21 routed nets too near held nets
   corner fix: 0 corner markers on routed nets, 0 mended by a patch, 0 left; 0 markers that the first check did not have
   hold stage: 1 rounds, 11 buffers, 0 endpoints under +6 ps, 33.2 minutes, largest session 8.1 GB; 5_5_hold_1 written as 5_route

Round 0 (extraction and twelve timing and clock sessions, three at a time) took 14.4 minutes,
round 1 (four repair sessions, the route and the timing again) 33.2. The largest session was
the detailed router's, 8.1 GB; a timing session takes about 1.8 GB.

Sign-off
--------

``make final`` then filled, extracted and wrote the final database from the stage's
``5_route.odb`` (7 minutes), and ``signoff run signoff/cheonan_css.toml --only timing`` ran on it
in this checkout (``--out`` of its own, three cores). Its hold slack agrees with the stage's own
timing within 0.1 ps at SS and FF and in func at TT. In shift at TT it reads +15.1 ps against the
stage's +16.41, a difference that was not traced. The worst endpoints are now status outputs at SS
(``st_resync_count[0]``, +6.3 ps) and an SRAM input of decoder 3 at FF (+6.5 ps).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 482 s
   PASS  slack        36 of 36 items passed, 484 s
   PASS  corners      11 of 11 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 1285 s
   PASS  constrained  19 of 19 items passed, 1285 s
   PASS  clocks       22 of 22 items passed, 1286 s
   PASS  sdc          23 of 23 items passed, 1286 s
   figures: period_ns=0.889 setup_slack_ns=0.042954 hold_slack_ns=0.006301 timed_endpoints=36767 exceptions=9 excepted_endpoints=163 max_delays_ns=2.667

Only the timing group ran, so the run is no sign-off: routing, DRC, LVS, power and the other
checks were not run on this database. The synthesis netlist in ``[files]`` was release 1.0's,
copied beside the databases; the timing checks read the final database alone.

.. list-table:: Sign-off hold and setup slack in ps after the stage (worst of ``hold.rpt`` and
   ``setup.rpt`` of each mode and corner)
   :header-rows: 1
   :widths: 20 16 16 16

   * - Mode
     - SS
     - TT
     - FF
   * - func, hold
     - +6.3
     - +12.5
     - +6.5
   * - shift, hold
     - +19.5
     - +15.1
     - +6.5
   * - func, setup
     - +43.0
     -
     - +306.8

Failed attempts
---------------

- The first repair placed each buffer at its load's instance: for an SRAM input that is the
  macro's centre, far from any row, and legalization failed (DPL-0036). Buffers now start at
  the pin itself.
- Fill cells outside the cleared areas were left movable, and legalization tried to place them
  (DPL-0034). Every cell but the new buffers is now locked.
- ``filler_placement`` after putting the fill back did not see the existing fill and overlapped
  it (DPL-0033), so the gaps are now filled by the stage itself.
- Global routing of the new nets in incremental mode (``eco/held_guides.tcl``) wrote no guide
  for any of the 20 nets in this session, so the held route now guides a net without guides by
  its pins' box.
- A buffer between ``output606`` and the port ``st_lost_b_count[1]`` left one short on M5 at the
  port's pin that the router kept through its stubborn-tile iterations (it was stopped after
  five). The port is now delayed at ``output606``'s input, and the port's net keeps its wire.

Run hold-stage2
===============

Round 1 of run respin1 (runs/respin1.rst) added 10 buffers, and the held-net route of its 18
nets kept one short on M2 from the router's first iteration to its 17th, when that run was
ended by hand. The router's report, from a scratch repeat of the same route with one
iteration, names the pair: the held net ``entry_data[135]`` and the new net
``u_deskew/gen_lane[3].u_buffer/net_hold_stage1_7_9568``, a 37 by 18 nm overlap at (30.163,
6.426) um. The router keeps held wires fixed, so no iteration could mend it.

The route now frees such a held net and routes again (the route step above). Run hold-stage2
took round 1 up again from respin1's repair sessions (``HOLD_RESUME=1`` on a copy of
respin1's databases and stage folder, ``NUM_CORES=4``, ``HOLD_ROUTE_CORES=8``, beside the
tree and repair stages of another build). Its scripts were those of commit 206cb45 but for the
wording of the route's summary line, where 206cb45 says "over new cells or freed":

.. code-block:: text

   held route: 76300 nets held with 128028 patches and 0 nubs, 18 to route, 0 of them held nets over new cells and 0 routed again, 18 guided by their pins' box (106 s)
   attempt 1: [INFO DRT-0199]   Number of violations = 1.
   held route: freeing 1 held nets from the router's report: entry_data\[135\]
   held route: 76299 nets held with 128026 patches and 0 nubs, 19 to route, 1 of them held nets over new cells and 0 routed again, 18 guided by their pins' box (108 s)
   attempt 2: [INFO DRT-0199]   Number of violations = 0.
   copy wires: 19 nets, 26 patches, 1 held wires replaced
   route check: 6 pairs, 5 of the 19 routed nets too near held nets
   held route: pairs too near are left after 1 rounds (check_*.log)
   corner fix: 1 corner markers on routed nets, 1 mended by a patch, 0 left; 0 markers that the first check did not have

The six pairs that the route check lists are the project's own side-by-side reading; the
router's checker, which the corner fix runs on the routed nets' areas, found one corner marker
and none after its patch. The sign-off's drc check has not been run on this database.

.. list-table:: Worst hold slack in ps (endpoints under +6 ps), extracted, run hold-stage2
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Round
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - 0 (respin1's routed database)
     - +4.06 (6)
     - +12.97 (0)
     - +4.31 (2)
     - +29.78 (0)
     - +17.83 (0)
     - +4.31 (2)
   * - 1
     - +6.43 (0)
     - +12.97 (0)
     - +6.21 (0)
     - +29.78 (0)
     - +17.83 (0)
     - +6.21 (0)

Setup at SS stayed +63.92 ps in func. The clock report failed at SS in func before and after
the round on the clk_ln insertion delay of respin1's tree (352 ps against 350), which the
round does not touch; the tree now trims it (runs/respin1.rst). Round 1 took 34.6 minutes, of
which the two route attempts took about 15, on cores shared with the other build.
