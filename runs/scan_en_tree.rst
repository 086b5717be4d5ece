=======================================
scan_en_tree: scan_en as a buffer tree
=======================================

The stitching script buffered ``scan_en`` with ``rsz::repair_net_cmd`` while its case analysis
was lifted. On the placed database of run synth_named the repair had put 428 BUFx16f cells on
the net, and most of them in series, so the SE pins lay from 0 to 29 buffers behind the port:

::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0055] Inserted 428 buffers in 1 nets.

The later stages never changed it. The same 428 buffers stand in that run's databases after
global placement, detailed placement, the clock tree, its repair and global routing. In
functional mode ``scan_en`` is held at 0, so ``repair_design`` skips its nets, and the
shift-mode sessions run hold repair alone while the shift constraints hold ``scan_en`` at 1,
so that no path starts at the port in either mode.

Tree
----

``flow/scan_en_tree.tcl`` now builds the net after stitching, in the same step. It collects
every load of the port (8,743 SE pins of scan flops and 36 SE pins of clock gates), removes
the old buffers and cuts the loads by recursive bisection at the median of the longer side.
Every level of the tree takes three cuts (fanout 8) and the root takes the rest, so every
load lies at the same depth and a leaf buffer drives at most 36 loads. Each buffer is placed
at its cluster's centroid, moved off a macro and its halo, and detailed placement legalizes
it. Each level then takes the smallest buffer whose loads see at most 100 ps at SS with
placement parasitics, one size for the whole level. The buffers are marked dont-touch after
they join the supplies, so that a repair in a mode that times ``scan_en`` can neither resize
nor remove them. The global placement log of this run shows the sizes:

::

    scan_en tree level 3:  256 x BUFx12f_ASAP7_75t_R, fanout up to 36, worst slew 99.7 ps
    scan_en tree level 2:   32 x BUFx12f_ASAP7_75t_R, fanout 8, worst slew 82.0 ps
    scan_en tree level 1:    4 x BUFx24_ASAP7_75t_R, fanout 8, worst slew 93.0 ps
    scan_en tree level 0:    1 x BUFx24_ASAP7_75t_R, fanout 4, worst slew 106.1 ps

The root stays above 100 ps with the largest buffer, because its four wires span the die.

``test_mode`` has no such chain. It reaches 26 logic pins through 3 buffers, at a depth of 1
or 2, and is still buffered by the repair.

Results
-------

The run started from the results of run synth_named and reran global placement, detailed
placement, the clock tree and its repair on commit 4ab1eff, on 3 threads. ``make
check-scan-en`` (``flow/scan_en_report.tcl``) read both runs' databases at SS in shift mode, with
``scan_en`` driven by the tester like the other inputs, at most 4 ns after ``test_clk``. The shift
constraints themselves keep ``scan_en`` constant, so the slack below is not part of sign-off.
Figures are in ps, with placement parasitics, ideal clocks after placement and propagated
clocks after the clock tree.

.. list-table:: scan_en before and after
   :header-rows: 1

   * - Figure
     - Chain, placed
     - Tree, placed
     - Chain, clock tree
     - Tree, clock tree
   * - Buffers
     - 428
     - 293
     - 428
     - 293
   * - Depth to an SE pin
     - 0 to 29
     - 4
     - 0 to 29
     - 4
   * - Worst transition
     - 96.7
     - 109.9
     - 97.1
     - 111.3
   * - Late arrival spread
     - 1,541.1
     - 65.1
     - 1,537.5
     - 64.2
   * - Early arrival
     - 27.4 to 1,273.2
     - 293.7 to 348.3
     - 282.4 to 1,526.1
     - 549.6 to 603.6
   * - Setup slack
     - 4,261.4
     - 5,428.9
     - 4,124.0
     - 5,294.0
   * - Hold slack
     - 20.6
     - 289.1
     - -31.9
     - 180.4

The transition limit is the kit's 320 ps. After the clock tree the pins directly on the port
net missed hold by 31.9 ps against the tester's 0 ns, and the tree meets it with 180 ps.

The repair after the tree left the tree as it was: the report finds the same 293 buffers and a
depth of 4 to every SE pin on the repaired database, so no hold buffer went onto ``scan_en``.
Hold repair inserted 4,174 buffers in functional mode at the fast corner and 470 and 586 in
shift mode at the slow and fast corner (4,189, 505 and 543 in run synth_named). The cell area
after the repair is 10,363.2 um2, against 10,424.9 um2 in run synth_named.

The report fails when it finds no ``scan_en`` net, no SE pin behind it or no timing at an SE
pin, when a scan flop is missed, when the depth differs between SE pins, when the transition
exceeds half the limit, or when setup or hold fails. On the chain it failed on the depth,
and after the clock tree on hold as well. With every load moved back onto the port net
(``tests/cases/scan_en_bad/direct_drive.tcl``, ``make check-scan-en-bad``) it read:

::

    tree: 0 buffers, 1 nets, 8779 loads, 8743 of them SE pins, 8743 scan flops
    worst transition: 63692.8 ps at u_fifo_a/side_size[52][0]$_DFFE_PP_/SE (limit 320 ps)
    FAIL  every SE pin lies at the same buffer depth
    FAIL  tree transition within half the limit
    FAIL  setup and hold met at SE pins
    scan_en report: 3 checks failed

Supplies
--------

The first global placement of the run predates the connection of the tree buffers to the
supplies, which ``global_connect`` skipped because they were already dont-touch (ODB-0383 for
each of the 293), and the floorplan check counted 586 loose supply pins on it. The flow was
rerun from global placement with the fix (5653262). The floorplan check then passed with 0
supply pins off their net, no ODB-0383 warning was left, and the rerun gave the same figures
as above after placement and after the clock tree and its repair, with the same hold-buffer
counts.

Not checked
-----------

Global routing, its repair and detailed routing were not reached in this record (the rerun
was stopped in global routing), and the tree
has not been read with extracted parasitics.
