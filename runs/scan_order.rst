===============================================
scan_order: scan chains ordered along the tree
===============================================

The chains are stitched after global placement, by location and one clock domain at a time,
before there is a clock tree. A hop then joins flops on any two leaves of the tree, and a hop
has no logic, so the skew between two leaves is enough to fail hold. On release 1.0 the hold
repair put 2,101 buffers on scan inputs and scan outputs, 40% of all hold buffers.

``flow/scan_order.tcl`` orders the chains again once the tree is built and before any repair.
It runs as the first session of the repair stage, reads ``4_1_cts_shift.odb`` in functional
mode at SS with propagated clocks and placement parasitics, and writes ``4_1_cts_scan.odb``,
from which setup repair starts.

Order
-----

The session traces the 16 chains from their ports and keeps each chain's clock, length and
ports. Only SI pins and the input of each ``scan_out`` buffer are moved, so every hop still
joins a QN to an SI, each chain keeps its count of inversions, and the ``scan_en`` tree is
untouched. Only flops that are already on a chain are ordered, so a flop whose clock is tied
low is never stitched.

1. The flops of a clock are grouped by their leaf, the cell that drives their clock net.
2. The leaves are listed by a walk down the clock's tree from the ``scan_in`` pins, each
   cell's subtrees nearest first, so that leaves whose common cell is close follow one
   another. The list is cut into the clock's chains at their present lengths. A leaf at a cut
   gives the flops nearest the chain that it ends to that chain and the rest to the next.
3. Each chain starts on the earliest leaf within 20 um of its leaf nearest the ``scan_in``
   pin. The other groups follow by the least cost and are then improved by reversing and
   moving stretches of the order while the sum of costs falls.
4. Each group is walked from the flop nearest the previous one.

A hop from leaf L to leaf M is judged by its hold skew at SS below the two leaves' common cell
C, with the hold derates on the parts of the clock paths that differ (arrival t at the flops'
clock pins, mean of the leaf):

.. code-block:: text

   skew = 1.05 * (t(M) - t(C)) - 0.95 * (t(L) - t(C))

The cost of a hop is its wire in um plus 4 um for each ps of skew beyond 2 ps. The weights come
from release 1.0's chains, whose 5,580 hops across leaves were read at FF after the tree. Their
hold slack fell by 0.88 ps for each ps of this skew and rose by 0.70 ps for each um of wire
(residual 5.4 ps), and the share short of the repair's 10 ps margin rose with the skew:

.. list-table:: Release 1.0's hops across leaves, FF, before repair
   :header-rows: 1

   * - Skew at SS
     - Hops
     - Mean hold slack
     - Below 10 ps
   * - below 0 ps
     - 326
     - +23.5 ps
     - 0
   * - 0 to 5 ps
     - 2,417
     - +19.0 ps
     - 10
   * - 5 to 10 ps
     - 1,517
     - +14.0 ps
     - 375
   * - 10 to 15 ps
     - 749
     - +9.0 ps
     - 535
   * - 15 ps and more
     - 571
     - -3.8 ps
     - 535

Hops inside one leaf had +13.1 ps at least and none needed a buffer. The skew against the
plain difference of arrivals matters most where the common cell is high in the tree: hops
between leaves of one parent kept +18.5 ps on average at equal arrival, those whose common
cell lay three levels up +8.6 ps.

Runs
----

Run scanorder1 took release 1.0's ``4_1_cts_shift.odb`` through an earlier form of the script
(without the stretch moves) and the repair sessions. The functional FF session inserted 2,804
hold buffers against release 1.0's 4,509, 56 of them on hops inside chains.

Run scanorder2 started from the placement and tree of the main line with change 1 in the RTL
and no spare cells (its ``4_1_cts_shift.odb``), ran ``make cts NUM_CORES=3`` with this script,
then global routing and its repair sessions (``ROUTE_STEPS`` up to detailed routing). Run
scanorder2-base is the same tree repaired and globally routed without the new session.
``make hold-buffers`` read both runs' session databases, once for the tree's sessions and once
for global routing's, and the totals below add the two. The post-route hold stage is not yet
in the flow, so its entry was left out with its note.

.. code-block:: text

   scan order: 811 hops across leaves, 223 with 5 ps of skew, longest hop 114.9 um
   scan order: longest wire 183.3 um from a scan_in buffer, 219.4 um to a scan_out buffer

Run scanorder2:

.. code-block:: text

   session               mode   corner   buffers  macro_input  crossing  link_output  chain_hop  scan_port  other
   4_3_cts_hold          func   fast     2910     1076         1451      0            60         19         304
   4_3_cts_hold_slow     func   slow     32       0            0         0            0          0          32
   4_3_cts_hold_typical  func   typical  0        0            0         0            0          0          0
   4_3_cts_shift_slow    shift  slow     48       0            0         0            0          31         17
   4_3_cts_shift_fast    shift  fast     475      1            0         0            0          121        353
   5_1_grt_hold          func   fast     10       4            0         0            6          0          0
   5_1_grt_hold_slow     func   slow     17       0            0         0            0          0          17
   5_1_grt_hold_typical  func   typical  0        0            0         0            0          0          0
   5_1_grt_shift_slow    shift  slow     0        0            0         0            0          0          0
   5_1_grt_shift_fast    shift  fast     0        0            0         0            0          0          0
   all                   -      -        3492     1081         1451      0            66         171        723

Run scanorder2-base:

.. code-block:: text

   session               mode   corner   buffers  macro_input  crossing  link_output  chain_hop  scan_port  other
   4_3_cts_hold          func   fast     4785     1030         1446      0            1976       33         300
   4_3_cts_hold_slow     func   slow     25       0            0         0            0          1          24
   4_3_cts_hold_typical  func   typical  0        0            0         0            0          0          0
   4_3_cts_shift_slow    shift  slow     57       0            0         0            0          34         23
   4_3_cts_shift_fast    shift  fast     486      3            0         0            0          144        339
   5_1_grt_hold          func   fast     51       8            0         0            43         0          0
   5_1_grt_hold_slow     func   slow     17       0            0         0            0          0          17
   5_1_grt_hold_typical  func   typical  0        0            0         0            0          0          0
   5_1_grt_shift_slow    shift  slow     0        0            0         0            0          0          0
   5_1_grt_shift_fast    shift  fast     1        0            0         0            0          1          0
   all                   -      -        5422     1041         1446      0            2019       213        703

The counts are ``hold*`` instances that a session's input lacks. In both runs they exceed the
repair's own "Inserted" line of the functional FF session by 244 (2,910 against 2,666 and
4,785 against 4,541), and the cause was not looked into. Release 1.0's databases give its
5,218 as before.

.. list-table:: Run scanorder2 against scanorder2-base
   :header-rows: 1

   * - Figure
     - scanorder2-base
     - scanorder2
   * - hops across leaves
     - not counted
     - 811 of 8,393
   * - hop wire, total
     - 26,774 um
     - 21,644 um
   * - longest hop
     - 104.9 um
     - 114.9 um
   * - hops over 20 um
     - 25
     - 66
   * - longest wire from a ``scan_in`` buffer
     - 163.7 um
     - 183.3 um
   * - longest wire to a ``scan_out`` buffer
     - 216.9 um
     - 219.4 um
   * - buffers of the first setup session's slew repair
     - 3
     - 9
   * - worst setup slack, func SS, after the tree's last session
     - +2.88 ps
     - +4.34 ps
   * - worst hold slack, func SS, after the tree's last session
     - +10.02 ps
     - +10.21 ps
   * - global route wire, overflow
     - 530,794 um, none
     - 523,640 um, none
   * - worst setup slack, func SS, after global routing's last session
     - +0.39 ps
     - +0.23 ps

Wires are cell-to-cell distances on the placement. The ports sit together at the middle of the
south edge, so a chain far from them starts and ends on long wires as before.

Checks
------

On run scanorder2's ``4_cts.odb``, written as a netlist with the port nets renamed as the ECO
step does, ``make check-scan`` shifted all 16 chains (465, 620 or 621 on clk_h, 514 on clk_q,
98 and 98 flops), ``make check-scan-bad`` failed on chains 3 and 9 and on the clk_q balance
alone, and ``make scan-table`` wrote the table of the integration notes unchanged in its rows.
The floorplan check passed on the placed database (before the new order), and its chain part
passed on ``4_cts.odb``: every chain reaches its ``scan_out`` in one clock domain, none ends on
a synchronizer's first stage, the chains of each clock are balanced and no functional flop is
left out. ``make ci-floorplan-bad`` still fails its damaged placed database on all five
counts. On ``4_cts.odb`` the check fails on supply pins alone (10,530 here, 14,294 on
scanorder2-base), because the cells added by the tree and its repair join the supplies later
in the flow; on the damaged copy it also reports chain 0 cut after its first flop.

Open
----

- Detailed routing, the final database and sign-off were not run with the new order. The chain table,
  the scan shift and the floorplan check must be repeated on the final database.
- 223 hops keep 5 ps or more of skew, mostly where a chain passes from one subtree to another.
  The repairs gave hops inside chains 66 buffers in all.
