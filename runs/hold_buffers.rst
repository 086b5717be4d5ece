============================================================
hold_buffers: hold buffers by endpoint, byte clocks in shift
============================================================

The repair sessions after the tree and after global routing inserted 6,346 hold buffers in run
signoff4, about 8% of the placed cells. ``make hold-buffers`` (``flow/hold_buffers.tcl``) counts
them per session. It loads each hold session's database in that session's mode and corner, takes
the ``hold*`` instances that the session's input lacks, and counts each buffer once, at the
endpoint of least hold slack in its fanout cone:

.. list-table:: Endpoint classes
   :header-rows: 1

   * - Class
     - Endpoint
   * - macro input
     - an SRAM input pin, with its model's 50 ps hold time
   * - crossing
     - a clk_h or clk_q register on a path launched by clk_ln
   * - link output
     - a ``dsa_*`` or ``dsb_*`` port
   * - scan hop
     - a scan input (``SI``) or a ``scan_out`` port
   * - other
     - anything else; the log lists its launch and capture clocks

Before
------

.. list-table:: Run signoff4, hold buffers by session and class
   :header-rows: 1

   * - Session
     - Mode, corner
     - Buffers
     - Macro input
     - Crossing
     - Link output
     - Scan hop
     - Other
   * - after the tree
     - func FF
     - 4,681
     - 1,188
     - 1,282
     - 0
     - 1,923
     - 288
   * - after the tree
     - shift SS
     - 762
     - 0
     - 0
     - 733
     - 2
     - 27
   * - after the tree
     - shift FF
     - 781
     - 5
     - 0
     - 727
     - 22
     - 27
   * - after global route
     - func FF
     - 120
     - 22
     - 0
     - 0
     - 98
     - 0
   * - after global route
     - shift SS
     - 2
     - 0
     - 0
     - 0
     - 0
     - 2
   * - after global route
     - shift FF
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     -
     - 6,346
     - 1,215
     - 1,282
     - 1,460
     - 2,045
     - 344

Of the 1,545 shift-mode buffers of run signoff4, 1,460 were on link outputs.

The test below starts from run synth_named (the present synthesis through global route),
which had 5,529 hold buffers:

.. list-table:: Run synth_named, hold buffers by session and class
   :header-rows: 1

   * - Session
     - Mode, corner
     - Buffers
     - Macro input
     - Crossing
     - Link output
     - Scan hop
     - Other
   * - after the tree
     - func FF
     - 4,189
     - 1,039
     - 933
     - 0
     - 1,775
     - 442
   * - after the tree
     - shift SS
     - 505
     - 0
     - 0
     - 482
     - 5
     - 18
   * - after the tree
     - shift FF
     - 543
     - 4
     - 0
     - 491
     - 28
     - 20
   * - after global route
     - func FF
     - 254
     - 20
     - 0
     - 0
     - 164
     - 70
   * - after global route
     - shift SS
     - 9
     - 0
     - 0
     - 0
     - 0
     - 9
   * - after global route
     - shift FF
     - 29
     - 0
     - 0
     - 0
     - 0
     - 29

Causes
------

Paths were read on the databases before each hold session of run synth_named, in the
session's mode and corner. Latencies are from the ``clk_ln`` or ``test_clk`` pin.

Link outputs are a shift-mode class alone. In shift mode ``test_clk`` reaches the clk_h, clk_q
and clk_ln registers through the root mux and the bypass muxes, but the clk_dsa and clk_dsb
registers through their own bypass muxes straight from the pin. At SS the byte-clock registers
sat at 353 and 325 ps against 502 ps for all registers, and the tester outputs are timed at the
register nearest that mean with an output hold of 0 (``-min 0``). At FF the launching flop of
``dsa_data[3]`` was clocked at 186 ps and the reference register at 283 ps:

.. code-block:: text

   Endpoint: dsa_data[3] (output port clocked by test_clk)
     136.32 ^ u_clock_gen/u_dsa_mux/u_and_or/Y (AO22x2_ASAP7_75t_R)
     186.22 ^ u_out_a/out_data[3]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     240.75 ^ dsa_data[3] (out)
     283.33 ^ u_decoder1/point[0]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
     -50.58   slack (VIOLATED)

This class comes from the flow: the tree stage balanced the byte clocks for functional mode
only, and nothing placed their test leg.

Scan hops are counted mostly in the functional FF session. OpenSTA keeps the scan input's hold
check of the SDFH cells with ``scan_en`` held at 0, and the tree below the bypass muxes is the
same in both modes, so the shift sessions would otherwise repair the same hops. A hop joins
``QN`` to ``SI`` with no logic (26 ps at FF), and where the stitching order joins flops on two
leaves of one tree the leaf skew alone exceeds that. In
``u_gearbox1/join_data[1]`` to ``join_data[2]`` launch was at 185.6 ps (leaf 21 of clk_ln) and
capture at 222.3 ps (leaf 24), and four buffers went on the hop. The cause is the chain order
against the tree's leaves, which the scan stitching sets.

Crossings from clk_ln into the divided clocks come from the insertion-delay limits. The clk_ln
register branch is balanced up to clk_h but stops at 350 ps (the specification's limit), while
clk_h and clk_q carry the divider and its bypass mux and reach 407 and 405 ps at SS. At FF the
means were 205 ps on clk_ln against 269 and 283 ps, and the worst path, from
``u_gearbox1/join_data[1]`` (185.6 ps) to ``pair_data[1]`` on clk_h (292.1 ps), stood at -76 ps.
No flow setting moves this gap without breaking the 350 ps limit.

Macro inputs fail on the models' 50 ps hold time. The macro clock buffers are sized to the
arrival nearest their clock's mean, and the shortest path from a flop is its clock-to-output
delay and a gate: from ``u_fifo_a/read_count[4]`` (clocked at 72 ps) to the link A FIFO's
``raddr_in[4]`` the data arrived at 134 ps against a required 144 ps (clock at 91 ps, 8 ps
uncertainty, 50 ps hold, 5.5 ps pessimism removed). Even with no skew such a path needs about
10 to 20 ps of buffers.

The other class holds the crossing from clk_h to clk_q in functional mode (240 buffers after the
tree, 67 after global routing), where a register on an early clk_h leaf launches into a late
clk_q leaf (``u_decoder3/uncorr_count[3]`` at 248 ps into ``u_status/uncorr_sample[15]`` at
318 ps, -37 ps), clk_ln register pairs on data paths (183), and in shift mode register data inputs
(``D``), whose hold check OpenSTA keeps with ``scan_en`` held at 1 as well.

Fix
---

``flow/cts_shift.tcl`` runs as the last step of the tree stage, in a session of its own with the
shift constraints alone at SS. For each byte clock it inserts BUFx2 stages between the net that
drives the bypass mux's test input (``B1``) and that pin, one at a time, until the mean arrival of
the clock's 116 registers lies within half a stage of the mean of all registers, then legalizes
and writes ``4_1_cts_shift.odb``, from which the first repair session starts. The Makefile runs
the step in ``TREE_STEPS``, lists the script and ``constraints/shift.sdc`` among the tree stage's
inputs and points ``REPAIR_FROM`` of the first session at the new database.

.. code-block:: text

   clk_dsa: 116 registers at 353 ps in shift mode, all registers at 502 ps
   clk_dsa: 6 delay stages, 5 ps short of the mean
   clk_dsb: 116 registers at 325 ps in shift mode, all registers at 504 ps
   clk_dsb: 8 delay stages, -10 ps short of the mean
   after legalization: clk_dsa 501 ps, all registers 507 ps
   after legalization: clk_dsb 522 ps, all registers 507 ps

The stages sit on the ``B1`` leg only, which functional mode (``test_mode`` at 0) does not
select. The tree itself is untouched: ``4_1_cts.odb`` of this run has the same MD5 sum as run
synth_named's. Functional insertion delay at SS on ``4_1_cts_shift.odb`` equals that of
``4_1_cts.odb`` (clk_ln 363.00, clk_h 428.88, clk_q 440.64 ps mean) but for clk_dsa and clk_dsb,
0.05 ps lower after legalization, and the worst functional setup and hold slack before repair
are unchanged (-30.12 and -62.55 ps at SS). No constraint, uncertainty, derate or margin was
changed.

After
-----

``make cts NUM_CORES=4`` reran the tree stage and the five repair sessions on the placement of
run synth_named, and ``make route NUM_CORES=4`` the global route and its five sessions;
detailed routing was stopped as it began. The build and its logs are not kept in the repository.

.. list-table:: Hold buffers by session and class, this run (synth_named in parentheses)
   :header-rows: 1

   * - Session
     - Mode, corner
     - Buffers
     - Macro input
     - Crossing
     - Link output
     - Scan hop
     - Other
   * - after the tree
     - func FF
     - 4,189 (4,189)
     - 1,039
     - 933
     - 0
     - 1,775
     - 442
   * - after the tree
     - shift SS
     - 2 (505)
     - 0
     - 0
     - 0 (482)
     - 1
     - 1
   * - after the tree
     - shift FF
     - 40 (543)
     - 4
     - 0
     - 0 (491)
     - 27
     - 9
   * - after global route
     - func FF
     - 268 (254)
     - 20
     - 0
     - 0
     - 175
     - 73
   * - after global route
     - shift SS
     - 19 (9)
     - 0
     - 0
     - 0
     - 3
     - 16
   * - after global route
     - shift FF
     - 0 (29)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     -
     - 4,518 (5,529)
     - 1,063
     - 933
     - 0 (973)
     - 1,981
     - 541

The functional session after the tree is unchanged to the buffer and to the class. The shift
sessions after the tree inserted 42 buffers against 1,048, and none on a link output. After
global routing the functional FF session inserted 14 more than before and the shift SS session
10 more, which follows from the changed placement of the cells that are no longer there.

.. list-table:: Worst slack after each session, in ps (synth_named in parentheses)
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - setup SS
     - +6.96 (+6.96)
     - -62.55 (-62.55)
   * - hold FF
     - +316.75 (+316.75)
     - +9.57 (+9.57)
   * - shift hold SS
     - +779.45 (+765.36)
     - +10.62 (+10.23)
   * - shift hold FF
     - +831.94 (+829.38)
     - +10.00 (+10.00)
   * - setup SS
     - +6.89 (+6.89)
     - +1.39 (+1.39)
   * - global route, setup SS
     - +1.65 (+1.65)
     - +0.92 (+1.92)
   * - global route, hold FF
     - +313.28 (+313.28)
     - +9.37 (+9.76)
   * - global route, shift hold SS
     - +782.22 (+779.58)
     - +3.30 (+13.34)
   * - global route, shift hold FF
     - +850.31 (+844.39)
     - +10.02 (+10.02)
   * - global route, setup SS
     - +1.65 (+1.65)
     - +2.01 (+2.01)

Each session reports at its own mode and corner, so a setup session's hold figure is at SS and a
hold session's setup figure at FF. Global routing found no overflow, with 510,713 um of wire
(513,925 um in synth_named).

Open
----

The byte-clock registers now sit at the mean in shift mode, so their own inputs lose the margin
that the short trees gave them. After global routing the shift SS session started at -31.5 ps
from ``scan_in[15]`` into ``u_fifo_b/rd_mark`` (captured at 575 ps against the reference
register's 454 ps) and from ``dsb_ready`` and ``dsb_rst_n``, and it ended at +3.3 ps with 19
buffers, inside the 10 ps margin. clk_dsb came out 15 ps past the mean after legalization, so
stopping one stage short of the mean would take part of this back; that was not tried.

The other classes remain, 4,518 buffers in all:

- scan hops (1,981): set by the chain order in the scan stitching, which this change leaves
  alone. A chain ordered by leaf buffer, or one delay cell on each hop between leaves, would
  remove most of them.
- crossings from clk_ln (933): held by the 350 ps limit on clk_ln against the divided clocks'
  longer path. Only a shorter clk_h and clk_q insertion would reduce them.
- macro inputs (1,063): the 50 ps hold of the macro models. Sizing the macro clock buffers for
  an arrival some 20 ps before their clock's mean would remove most of them at the cost of
  setup into the macros, and was not tried.
- other (541): the clk_h to clk_q crossing, which only a smaller spread of the divided trees
  would reduce, and register pairs on data paths.

Not checked: detailed routing, the final database, ``check-clock`` and the sign-off run, on which the shift-mode
hold figures of the sign-off timing must be confirmed.

Run signoff7
------------

Run signoff7 (runs/signoff7.rst) repairs functional hold at SS and TT as well as FF, and the
shift-mode sessions repair the tester inputs against an earliest arrival 60 ps before the
signed-off 0 (runs/signoff6.rst). ``make hold-buffers`` on its session databases, after the
run's global route:

.. code-block:: text

   session               mode   corner   buffers  macro_input  crossing  link_output  scan_hop  other
   4_3_cts_hold          func   fast     4509     986          1387      0            1862      274
   4_3_cts_hold_slow     func   slow     46       0            0         0            0         46
   4_3_cts_hold_typical  func   typical  0        0            0         0            0         0
   4_3_cts_shift_slow    shift  slow     66       0            0         0            16        50
   4_3_cts_shift_fast    shift  fast     500      1            0         0            151       348
   5_1_grt_hold          func   fast     96       23           0         0            71        2
   5_1_grt_hold_slow     func   slow     0        0            0         0            0         0
   5_1_grt_hold_typical  func   typical  0        0            0         0            0         0
   5_1_grt_shift_slow    shift  slow     0        0            0         0            0         0
   5_1_grt_shift_fast    shift  fast     1        0            0         0            1         0

Of the 5,218 buffers, 4,651 were inserted in functional mode and 567 in shift mode, none on a
link output. The 46 functional buffers at SS are the status outputs behind the delayed
``st_clk`` and the paths near them; most of the 398 in the other class of the shift sessions
lie on tester inputs, whose repair target has the 60 ps margin. The scan-hop (2,101),
crossing (1,387) and macro-input (1,010) classes remain as described above.

Run release-1.0
---------------

``make hold-buffers`` on the build of run release-1.0 gave the table of run signoff7 above, row
for row: 5,218 buffers. The two runs' databases are the same files.

Chain hops and scan ports
-------------------------

The report now splits the scan class by where a scan input's data comes from: ``chain_hop``
when a flop drives it through buffers and inverters alone, ``scan_port`` when ``scan_in`` does,
and ``scan_out`` with the latter. It lists the post-route hold stage as ``5_route`` read against
``5_4_eco``, leaves out a session whose databases are absent with a note, and closes the table
with the totals. ``make hold-buffers`` on the databases of run release-1.0:

.. code-block:: text

   session               mode   corner   buffers  macro_input  crossing  link_output  chain_hop  scan_port  other
   4_3_cts_hold          func   fast     4509     986          1387      0            1809       53         274
   4_3_cts_hold_slow     func   slow     46       0            0         0            0          0          46
   4_3_cts_hold_typical  func   typical  0        0            0         0            0          0          0
   4_3_cts_shift_slow    shift  slow     66       0            0         0            0          16         50
   4_3_cts_shift_fast    shift  fast     500      1            0         0            0          151        348
   5_1_grt_hold          func   fast     96       23           0         0            71         0          2
   5_1_grt_hold_slow     func   slow     0        0            0         0            0          0          0
   5_1_grt_hold_typical  func   typical  0        0            0         0            0          0          0
   5_1_grt_shift_slow    shift  slow     0        0            0         0            0          0          0
   5_1_grt_shift_fast    shift  fast     1        0            0         0            0          1          0
   all                   -      -        5218     1010         1387      0            1880       221        720

The old class's 2,101 buffers are 1,880 on hops inside chains and 221 on scan ports. Split by
the sessions' mode instead, as before, the functional sessions held 1,933 and the shift
sessions 168; the difference is the 53 buffers that the functional FF session put ahead of the
first flop of a chain. Run scanorder2 orders the chains along the tree.
