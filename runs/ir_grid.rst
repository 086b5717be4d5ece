==========================================
ir_grid: static IR drop and the power grid
==========================================

Run signoff2 failed the sign-off ``ir`` check with 7.40% on VDD and 7.66% on VSS against 3%.
Its report:

.. code-block:: text

   Net              : VDD
   Total power      : 7.09e-02 W
   Worstcase IR drop: 5.18e-02 V
   Percentage drop  : 7.40 %

The worst node on both rails was a deskew buffer (fakeregfile_32x46) on the west side, at
(37.1, 133.2) um on VDD and (37.1, 88.6) um on VSS. The drop was 1.6% to 7.4% across the die,
so the grid as a whole, not only the macros, was short.

Diagnosis
---------

The sign-off command writes the OpenROAD script of its IR analysis into its output folder. That
script was run again by hand on the signoff2 final database, with the same instance powers and
sources, in two series. These runs are a diagnosis only. They are not a sign-off result, and the
modified copies were not kept.

The first series changed the sheet resistance of one group of layers at a time. Halving M8 and
M9 took the VDD drop from 7.40% to 5.33%, so the M8 and M9 mesh held about 4% of it. Halving M5
and M6 took it to 6.56%, and halving M7 to 7.08%. With no resistance in the vias from V4 to V8 it
was 6.34%, and with none in M1 to M4 and their vias 5.83%.

Two causes follow from the layout and agree with these shares:

- Each bump site feeds one point of one M9 strap, and the straps were 1.6 um wide at 21.6 um
  for each rail, a sheet resistance of 5.4 ohm a square for the mesh. At 11 mA a site, the drop
  spreading from the point to the next site is about 4.6% of the supply.
- The macros draw their current through their M4 rails, which join the core's M5 straps. At a
  5.4 um pitch one VDD strap and one VSS strap crossed each 6.08 um wide deskew buffer
  (x = 34.88 um), so the whole buffer's current went through one 0.12 um strap.

The second series rebuilt the grid with pdngen on the same database (all wires removed first)
and fed each rail at its bump sites, each on the nearest point of one of the rail's new M9
straps, as ``flow/bumps.tcl`` does.

.. list-table:: Static IR drop of the signoff2 database with the grid rebuilt
   :header-rows: 1

   * - M7 pitch
     - M8 and M9
     - M5 over macros
     - VDD
     - VSS
   * - 10.8 um
     - 1.6 um at 21.6 um (signoff2 grid)
     - core straps only
     - 7.40%
     - 7.66%
   * - 10.8 um
     - 2 um at 10.8 um
     - 1.08 um pitch
     - 2.88%
     - 3.55%
   * - 10.8 um
     - 2 um at 6 um
     - 1.08 um pitch
     - 1.86%
     - 2.48%
   * - 5.4 um
     - 2 um at 6 um
     - 1.08 um pitch
     - 1.79%
     - 2.18%

The rule deck allows M8 and M9 no wider than 2 um and wants 1 um beside a strap that wide, so
2 um straps with 1 um between the rails at 6 um give the lowest mesh resistance that M8 and M9
can carry. Feeding each site over the straps under a 16 um pad, in place of one point, brought
VSS to 1.34% on the 10.8 um M7 grid. The sources stay single points, which reads the drop
higher.

Fix
---

The last row went into ``flow/pdn.tcl`` (2dbcb99). The outline is now fixed at the RTL freeze's
(baf0861), so that the grid and the bump sites no longer depend on the synthesized area. The
``[power]`` sources were written by ``flow/bumps.tcl`` from the rebuilt grid, and ``make bumps``
on the floorplan of run signoff3 gave the same points. The sign-off figure is that of run
signoff3.
