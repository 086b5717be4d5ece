=====================================================
Hold stage: the transition step on a routed round
=====================================================

The hold stage's transition step gives a func-mode net with an input pin over 300 ps of
transition (the stage's target; sign-off's limit is 320 ps) a BUFx4 for its pins over 280 ps, in
the slow corner's session of a round, and routes it with every other net held. Runs respin3 and
respin4 had no pin over 300 ps, so the step had never gone past the held-net route. This probe
ran it through a whole round and the final steps on run respin4's database.

What was run
============

- Input: a copy of run respin4's ``5_4_eco.odb`` and ``5_route.sdc`` (fresh clone of 877ab46,
  runs/respin4.rst). The hold stage's inputs are unchanged from 877ab46 to 9e676b8.
- ``flow/hold_stage.py`` of commit 9e676b8 in a scratch clone, with two constants changed there
  alone: ``SLEW_TARGET`` 270 ps (300 committed) and ``SLEW_PICK`` 250 ps (280 committed). The
  other scripts of the stage ran as committed. NUM_CORES 6, held-net route on 8 threads.
- Then the final steps of the ``final`` stage (``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
  do-6_report do-gds``, NUM_CORES 8), and ``signoff run --only placement, structure, lvs,
  equiv, parasitics, electrical, slack, corners, clocks, routing, drc`` on the result.
- Not run: the other sign-off checks (function, power, ir, goals, faults, record and the rest),
  and the step with the committed target, since no pin of this database is over 300 ps.

The step
========

Round 0 read 25 pins over 270 ps at SS (worst 282.04 ps), 17 at TT and 22 at FF, all on
``u_steer/net4853`` (76 loads, driven by a BUFx6f). The slow func session took its 41 pins
over 250 ps behind ``u_steer/slew_stage1_0_9724`` (BUFx4, placed at 127.71, 89.64 um), with
81.07 ps estimated before routing. The held-net route held 76,707 nets and routed the two
changed nets in one attempt (0 violations). The stage's own route check found four pairs of
corners between the new wires and held nets (gaps of 18 and 4 to 8 nm); its corner fix
mended the one marker of the router's checker on the routed nets, and found none new.

.. list-table:: Rounds (the stage's table; the column counts pins over the probe's 270 ps)
   :header-rows: 1

   * - Round
     - Pins over 270 ps (SS / TT / FF)
     - Worst pin over 250 ps, SS / TT / FF
     - Hold func, SS / TT / FF
     - Hold shift, SS / TT / FF
     - Setup func SS
   * - 0 (``5_4_eco``)
     - 25 / 17 / 22
     - 282.04 / 273.64 / 279.38 ps
     - +9.05 / +14.76 / +6.99 ps
     - +29.87 / +16.37 / +6.99 ps
     - +67.62 ps
   * - 1 (``5_5_hold_1``)
     - 0 / 0 / 0
     - 260.62 / 250.07 / 260.03 ps (other nets)
     - +9.05 / +14.76 / +6.99 ps
     - +29.87 / +16.37 / +6.99 ps
     - +67.62 ps

After the round no pin of ``u_steer/net4853`` or of the new net read over 250 ps at any
corner. The stage took 22.5 minutes, the largest session 15.1 GB; the clock report passed at
every corner and mode in both rounds. No hold endpoint was under +6 ps, so the hold sessions
added nothing.

Sign-off on the result
======================

Of the checks run, all passed: placement 4 of 4, structure 6 of 6, lvs 7 of 7, equiv 6 of 6,
parasitics 3 of 3, electrical 13 of 13, slack 36 of 36, corners 11 of 11, clocks 22 of 22,
routing 5 of 5 (0 rule violations, 0 shorts, 0 opens of 76,729 nets; 390,487 um of wire against
respin4's 390,476), drc 3 of 3. The worst transition in sign-off is 260.6 ps at SS
(``u_lock1/rx_current[9]$_DFF_P_/SI``), and setup +67.62 ps and hold +6.99 ps stay as in
respin4.

The drc check's deck runs on 54 of the die's 270 windows, and that run's windows reach the
changed area (123 to 150 um by 80 to 98 um) only at its northern edge, above 95 um, covering
neither the buffer nor a corner pair. Three more drc runs with
``--seed`` 11, 12 and 13 (each 3 of 3 passed, 0 violations) drew windows over the buffer
(seeds 11 and 13) and over each of the three places where the stage's route check found a
corner pair (seed 12 for the M3 pair at 140.33, 83.30 um; 13 for the M3 pairs at 125.46,
93.21 um; 11 and 12 for the M2 pair at 132.66, 85.39 um). Within 0.5 um of those places the
deck's markers list holds only rules that the sign-off does not judge (LIG.S.4-5, M1.S.2,
V4.M5.AUX.2, V7.M8.AUX.2), and no run's list has an M2 or M3 rule anywhere.

What it shows and what stays open
=================================

The step's whole round runs on a routed database: the buffer is placed, the two nets route
with every other net held, extraction and timing of the next round see the change, and the
final steps and the sign-off checks above pass on the result. The probe lowered the step's
thresholds to find a net; with the committed 300 ps target the same code path runs, but on
this database it finds nothing to do.
