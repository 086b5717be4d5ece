=================================================================
signoff6: make signoff on a4a4a71, stopped during detailed route
=================================================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` started on a clean checkout of commit
a4a4a71 at 13:52 UTC on 2026-12-25 with an empty build folder. Over run signoff5 the checkout
carries the scan_en tree's renamed nets, the st_clk shift-mode delay and the M5 clock-wire
estimate of the tree step, and a tighter input-hold target in the shift-mode repair sessions
(below). The run was stopped by hand at 15:16, 20 minutes into detailed routing, because the
global-route estimate showed a functional hold miss that no repair session of the flow looks
at. It decided the flow change of d30ac5d and gives no sign-off figure.

The shift-mode input margin
---------------------------

In run signoff5, ``scan_in[14]`` missed shift-mode hold by 33 ps at SS after the global-route
repair had left it at +10.5 ps: the byte-clock registers moved 43 ps later against the
reference register between global routing and extraction. The shift-mode repair sessions now
repair the tester inputs against an earliest arrival of -60 ps instead of the signed-off 0
(a4a4a71); the signed-off constraints are unchanged. Before the run, the global-route session
at SS was run again on run signoff5's database with the margin:

.. list-table:: Shift-mode hold session at SS after global routing, run signoff5's database
   :header-rows: 1

   * - Figure
     - as run in signoff5
     - with the input margin
   * - endpoints repaired, hold buffers
     - 7, 9
     - 133, 154
   * - worst shift-mode hold slack at SS (with the margin counted)
     - +10.5 ps
     - +10.4 ps, so at least +70 ps on the tester inputs against the signed-off 0
   * - worst functional setup slack at SS, global-route estimate
     - +1.26 ps
     - +1.26 ps
   * - worst functional setup from ``rx0_data`` and ``rx1_data``
     - +320.8 and +335.4 ps
     - +255.9 and +258.3 ps
   * - worst functional setup from ``dsa_ready`` and ``dsb_ready``
     - +1,459 and +1,450 ps
     - +1,456 and +1,378 ps

The extra buffers lie on input paths that keep over 250 ps of functional setup slack.

What the stopped run showed
---------------------------

.. code-block:: text

   tree step (4_1_cts_shift.log)
   clk_dsa: 7 delay stages, -7 ps short of the mean
   clk_dsb: 8 delay stages, -6 ps short of the mean
   st_clk: hold slack 84.5 ps at SS, 19.3 ps at FF with 2 delay stages
   after legalization: clk_dsa 514 ps, all registers 508 ps
   after legalization: clk_dsb 519 ps, all registers 508 ps

   repair sessions (hold buffers)
   4_3_cts_hold        func   FF  2,306 endpoints, 4,509 buffers
   4_3_cts_shift_slow  shift  SS     70 endpoints,    66 buffers
   4_3_cts_shift_fast  shift  FF    260 endpoints,   500 buffers
   5_1_grt_hold        func   FF     96 endpoints,    96 buffers
   5_1_grt_shift_slow  shift  SS  none, worst hold +31.6 ps with the margin
   5_1_grt_shift_fast  shift  FF      1 endpoint,      1 buffer

The global-route setup sessions at SS ended with ``worst slack min -6.90``: functional hold at
SS. A session on the final global-route database (functional constraints, SS, global-route
parasitics) named the endpoints:

.. code-block:: text

   min_delay/hold group st_clk
   Endpoint                               Required  Actual   Slack
   st_cfg_error_count[7] (output)        537.80  530.90   -6.90 (VIOLATED)
   st_irq (output)                       537.80  531.91   -5.89 (VIOLATED)
   st_cfg_error_count[2] (output)        537.80  534.33   -3.47 (VIOLATED)
   ...
   st_uncorr_count[13] (output)          537.80  537.73   -0.07 (VIOLATED)

Twelve status outputs missed, by 6.9 ps at most; every other group kept at least +28.6 ps.
The two st_clk delay stages that the tree step adds for shift-mode hold at FF lie ahead of the
port buffer and delay st_clk in functional mode too. The flow repaired functional hold at FF
alone, where the outputs stood at +10 ps, and sign-off also times SS and TT. In run signoff5,
without the stages, functional hold at SS read +22.4 ps in sign-off.

Fix
---

The tree and global-route stages repair functional hold at SS and at TT as well, each in a
session of its own after the FF session (d30ac5d). The stopped run's global-route database
was taken through the two new sessions before the next run reached them; the result is in
run signoff7's record.

Stage times
-----------

Synthesis 6 min, floorplan 2 min, placement 12.5 min, tree and shift delay 12.5 min, repair
after the tree 12 min, global route and its repair 18.5 min (from the result files' times):
global routing was done 64 minutes after the start, against 1 h 35 min in run signoff5, whose
stages ran beside other jobs.
