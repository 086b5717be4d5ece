==========================
Spare cells, trial build
==========================

Run spares-trial took the synthesis and floorplan of the folded RTL (commit fe23449) and ran
``make place`` and ``make cts`` with 3 threads at commit dbe0475, whose spare scripts differ
from the later ones only in a log line. The spare check, the floorplan check and the scan trace
then ran on the databases after placement and after the tree.

Placement
=========

The grid gave 48 groups (720 cells); 24 of its sites moved off a macro, a halo or a channel-mouth
blockage, and 54 sites fell more than half off the core. After detailed placement the
coverage step found points up to 34.9 um from a spare, all along the core's west and east edges,
at its corners, in the channel mouths beside the deskew buffers and at two macro corners. It
added 14 groups in one round, and the second round found every point in reach.

::

    spares fixed: 48 groups, 720 cells
    spare coverage round 1: 24704 points out of reach, worst flop 32.56, nand 32.59, nor 33.99, ...
    spare coverage round 2: 0 points out of reach, worst flop 17.61, nand 19.20, nor 18.18, ...
    spares: 62 groups, 930 cells after 14 added

Legalization left every spare within 2.7 um of its group's site.

.. list-table:: Spares (run spares-trial)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Groups
     - 62 (48 on the grid, 14 added)
   * - Cells
     - 930, of which 124 flops and 62 tie cells
   * - Cell area from the LEF sizes
     - 118.42 um2 (1.91 um2 a group)
   * - Leakage at TT
     - 0.41 uW (0.32 uW in the flops)
   * - Worst distance, any kind
     - 19.37 um (BUFx4)

The leakage comes from ``report_power`` on the placed database at the typical corner. The same
report gives each tie net 0.74 uW of switching power, because its default activity ignores the
constant, and a simulated workload gives none.

.. image:: spares-trial.png

The picture shows the database after the tree, with grid groups in red and the groups of the
coverage step in blue.

Tree and repair
===============

The tree builder ran without error and built the same sinks per clock net as a build of the
same RTL without spares. The spare check on the databases after the tree (4_1_cts), after the
shift-mode tree (4_1_cts_shift), after the first hold session (4_3_cts_hold) and after the last
setup session (4_cts) passed every item: all 930 spares where they were fixed, every input on
its group's tie net, every output open. Hold repair inserted 4,540, 20, 0, 70 and 386 buffers
in its five sessions, against 4,541, 25, 0, 57 and 486 in that build.

The floorplan check on the gplace database passed, with 96 tied spare flops left out of the
unchained count, and its damaged twin still fails on each fault. On the tree's database it left
124 out. The scan trace of the 3_place netlist left 124 tied spare flops out, found no other flop
off a chain, and the shift simulation passed on 16 of 16 chains. The trace of the 4_cts netlist
also passed; its shift simulation did not run, because that netlist, written for this record from
an intermediate database, drives ``scan_out`` through ``assign`` statements that the testbench
rejects. The early sign-off run on the placed database passed lock, placement, exceptions,
constrained and sdc.

Open
====

- The route, the final database, ``make handoff`` and the spare check on 6_final did not run.
- Static timing reports the 124 spare flops as unclocked registers, since their clock pins are
  tied low. Whether the whole sign-off run accepts them was not seen.
- The floorplan check fails on the tree's databases with 14,174 supply pins off their net, all
  on clock-tree cells and repair buffers; the build without spares shows 14,294.
