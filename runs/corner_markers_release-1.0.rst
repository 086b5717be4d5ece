========================================================================
corner-markers: the router's checker over change 1's area at release 1.0
========================================================================

The corner fix of change 1 runs the router's checker (``drt::check_drc``) over the routed nets'
area, and besides the markers on routed nets it finds seven corner-spacing markers between
release nets, which release 1.0's final database has as well. Run corner-markers checked those
seven against the drawn metal and against the kit's KLayout deck. None of them breaks the corner
rule: at each place one net's line end runs beside the other net's wire, edge to edge at 18 nm,
and the checker paired the line end's corner with a corner of the other net's via landing,
which lies inside that net's merged metal.

The check
=========

The database is release 1.0's ``6_final.odb`` (MD5 ecb3a7f9bd454ff32baaa55ef83cefcb, as in run
release-1.0) with its ``6_final.gds``, both read in place from the base results folder of run
release-1.1's clean clone (``flow/results/asap7/cheonan_css/base``, written RELEASE below). The
area is the corner fix's own, (73627 79981 132533 145004) in database units of 1 nm. It was
computed again with the area code of ``eco/eco1_corner_fix.py`` from the ECO database after the
wire copy and the 67 routed nets of run release-1.1, and it prints as the corner fix's log line,
(73.6 80.0 132.5 145.0). The checker ran in ``eco/eco1_corner_check.tcl``, as committed, on one
thread:

.. code-block:: text

   CORNER_ODB=RELEASE/6_final.odb CORNER_THREADS=1 CORNER_REPORT=check/release10 \
     CORNER_AREAS="{73627 79981 132533 145004}" openroad -no_splash -exit eco/eco1_corner_check.tcl

It took 4 min 42 s and 12.4 GB at its peak, and wrote ``check/release10_1.rpt`` (paths here are
relative to the build folder). Its 67 markers equal the "before" markers of the corner fix's
report in run release-1.1, marker for marker: 43 end-of-line keep-out, 10 spacing, 4 width and
3 end-of-line spacing markers where the area's edges cut shapes, and the 7 corner-spacing
markers below.

The shapes were read from the database with the wire reading of ``eco/eco1_corner_fix.py``
(segments, via landings and patches of each net's wire, and pin shapes) in a scratch session,
and from the GDS with KLayout's Python module on layers 20/0 (M2) and 30/0 (M3), whose unit is
0.25 nm. Every database shape within 60 nm of a marker is drawn in the GDS as the same box.

Rule
====

The ASAP7 design rule manual (section 3.12, M1 to M3 design rules) gives 20 nm as the minimum
corner-to-corner spacing between two polygons (M1.S.6, which holds for M2 and M3 as well) and
18 nm side to side when both edges are longer than 36 nm (M1.S.1). The flow's KLayout deck for
the kit (``platforms/asap7/drc/asap7.lydrc``) checks M2.S.6 and M3.S.6 as a Euclidean space of
20 nm, leaving out every pair that touches a projected pair under 20 nm with an edge of 36 nm
or more, so that two wires side by side at 18 nm are judged by M2.S.1 or M3.S.1 alone. The
technology LEF gives the router the same 20 nm as ``LEF58_CORNERSPACING CONVEXCORNER`` on M2
and M3. The PDK's own files on this machine hold the manual and the layer files but no DRC deck,
so the flow's deck is the kit's deck here.

Markers
=======

Each marker pairs the line end of the first net with the second net, whose metal continues past
the line end on the next track. Database shapes are in nm (segment or via landing, as the wire
gives them), GDS polygons in um after merging. The checker's distance is that between the two
corners that it paired (x by y, then Euclidean), the drawn distance that between the two nets'
merged metal.

.. list-table:: The seven corner markers of release 1.0's database in change 1's area
   :header-rows: 1
   :widths: 5 5 18 24 20 14 14

   * - Marker
     - Layer
     - Nets (line end, neighbour)
     - Database shapes
     - GDS polygons
     - Distance
     - Verdict
   * - 1
     - M3
     - ``u_decoder1/u_solver/net4989``, ``u_decoder1/u_solver/_1262_``
     - VIA23 landing (79776 101587 79794 101615) at the line end; neighbour's segment
       (79812 101556 79830 101646) and VIA23 landing (79812 101623 79830 101651)
     - (79.776 100.921 79.794 101.615), (79.812 101.551 79.830 101.651)
     - checker 18 by 8 nm, 19.70 nm; drawn 18 nm side to side over 64 nm
     - not broken
   * - 2
     - M2
     - ``u_decoder1/net4711``, ``u_decoder1/memory_read_data[49]``
     - VIA23 landing (75595 111726 75623 111744) at the line end; neighbour's segment
       (75564 111690 75798 111708) and VIA23 landing (75559 111690 75587 111708)
     - (75.595 111.726 75.695 111.744), (75.559 111.690 76.019 111.708)
     - checker 8 by 18 nm, 19.70 nm; drawn 18 nm over 100 nm
     - not broken
   * - 3
     - M3
     - ``u_decoder1/u_solver/_0136_``, ``u_decoder1/u_solver/net5999``
     - VIA23 landing (75816 97303 75834 97331) at the line end; neighbour's segments
       (75780 97110 75798 97362), (75780 97344 75798 98136) and VIA23 landing
       (75780 97339 75798 97367)
     - (75.816 97.069 75.834 97.331), (75.780 97.105 75.798 98.141)
     - checker 18 by 8 nm, 19.70 nm; drawn 18 nm over 226 nm
     - not broken
   * - 4
     - M3
     - ``dsk_data[72]``, ``u_decoder1/net7051``
     - VIA34 landing (75816 122203 75834 122237) at the line end; neighbour's segment
       (75780 122148 75798 122274) and VIA23 landing (75780 122251 75798 122279)
     - (75.816 122.059 75.834 122.237), (75.780 122.143 75.798 122.279)
     - checker 18 by 14 nm, 22.80 nm; drawn 18 nm over 94 nm
     - not broken
   * - 5
     - M2
     - ``u_decoder1/_0849_``, ``u_decoder1/_0594_``
     - VIA23 landing (89671 111726 89699 111744) at the line end; neighbour's segment
       (89172 111690 89730 111708), patch (89698 111690 89721 111708), VIA12 and VIA23
       landings (89707 111690 89735 111708)
     - (88.195 111.726 89.699 111.744), (89.113 111.690 89.735 111.708)
     - checker 8 by 18 nm, 19.70 nm; drawn 18 nm over 586 nm
     - not broken
   * - 6
     - M2
     - ``u_decoder1/_0826_``, ``u_decoder1/_0825_``
     - VIA23 landing (92983 111726 93011 111744) at the line end; neighbour's segment
       (92952 111690 93042 111708) and VIA12 landing (92947 111690 92975 111708)
     - (92.983 111.726 93.047 111.744), (92.947 111.690 93.047 111.708)
     - checker 8 by 18 nm, 19.70 nm; drawn 18 nm over 64 nm
     - not broken
   * - 7
     - M3
     - ``u_steer/_01320_``, ``net7862``
     - VIA34 landing (127656 95179 127674 95213) at the line end; neighbour's segment
       (127692 95148 127710 95544) and VIA23 landing (127692 95143 127710 95171)
     - (127.656 95.179 127.674 96.557), (127.692 95.143 127.710 95.549)
     - checker 18 by 8 nm, 19.70 nm; drawn 18 nm over 370 nm
     - not broken

In every case the second corner of the checker's pair is a corner of the neighbour's via
landing that lies on the neighbour's straight edge, so the drawn metal has no corner there: the
line end's corner faces a side, not a corner, and the pair is a side-to-side spacing of 18 nm
between edges longer than 36 nm, which M2.S.1 and M3.S.1 allow. Marker 4 would not break the
20 nm rule even as a true corner pair, since its two corners lie 22.8 nm apart, so the checker
does not measure this rule as a Euclidean distance, as the deck does.

Deck on clips
=============

``runs/corner_clips.py`` clips 4 by 4 um of the GDS around each marker with KLayout, runs the
deck on each clip and lists the deck's markers of the marker's layer within 100 nm of it:

.. code-block:: text

   $PYTHON_EXE runs/corner_clips.py RELEASE/6_final.gds check/release10_1.rpt \
     $FLOW_HOME/platforms/asap7/drc/asap7.lydrc check/clips

For each clip it runs ``klayout -b -r deck_1thread.lydrc -rd in_gds=clipN.gds -rd
report_file=clipN.lyrdb``, where ``deck_1thread.lydrc`` is the kit's deck with ``threads(8)``
changed to ``threads(1)`` and nothing else. It ended with status 0 in 4 min
(``check/corner_clips.log``):

.. code-block:: text

   clip 1 M3 (79.794 101.615 79.812 101.623) u_decoder1/u_solver/_1262_ u_decoder1/u_solver/net4989: 849 markers in the clip, none on M3 within 100 nm
   clip 2 M2 (75.587 111.708 75.595 111.726) u_decoder1/memory_read_data\[49\] u_decoder1/net4711: 643 markers in the clip, none on M2 within 100 nm
   clip 3 M3 (75.798 97.331 75.816 97.339) u_decoder1/u_solver/_0136_ u_decoder1/u_solver/net5999: 741 markers in the clip, none on M3 within 100 nm
   clip 4 M3 (75.798 122.237 75.816 122.251) dsk_data\[72\] u_decoder1/net7051: 844 markers in the clip, none on M3 within 100 nm
   clip 5 M2 (89.699 111.708 89.707 111.726) u_decoder1/_0594_ u_decoder1/_0849_: 1039 markers in the clip, none on M2 within 100 nm
   clip 6 M2 (92.975 111.708 92.983 111.726) u_decoder1/_0825_ u_decoder1/_0826_: 929 markers in the clip, none on M2 within 100 nm
   clip 7 M3 (127.674 95.171 127.692 95.179) u_steer/_01320_ net7862: 1010 markers in the clip, none on M3 within 100 nm
   damaged clip 1: 924 markers in the clip, M3.S.6 at the marker: yes (M3.S.6 (79.794,101.61425;79.812,101.62375))

The damaged copy of clip 1 cuts ``_1262_``'s M3 back to 101.623 um, so that the two line ends
really face corner to corner, 18 nm across and 8 nm along, and the deck then reports M3.S.6 at
exactly the checker's box. Every other marker of the seven clips either lies in one of the 17
rules that the sign-off does not judge (below), M1.S.2 among them under the deck's blank
category name, or reaches within 300 nm of the clip's edge, where cells and wires are cut. One
such is an M2 stub of 16 nm at the edge of clip 7 (M2.S.2, M2.S.4-5 and M2.S.6 on the box
129.667 94.284 129.683 94.302).

Sign-off
========

The sign-off's ``drc`` runs this deck on ASAP7 and judges every rule that stock blocks do not
break. In run release-1.1's base sign-off (the same GDS by SHA-256) its note counts 76,152
markers in 17 rules that are not judged, and its list of places holds exactly those 76,152, in
17 rules with M1.S.6 among them and neither M2.S.6 nor M3.S.6. So M2.S.6 and M3.S.6 are judged,
but only in the 54 windows that the deck ran on, of the die's 270 (default seed). The window
files of that run hold whole shapes around each window: the M2 or M3 metal within 200 nm of
markers 2, 3 and 4 is complete in windows 46, 26 and 47, that of markers 1, 5 and 6 only in
part, and none lies near marker 7. No window had an M2.S.6 or M3.S.6 marker. Whether a marker
outside a window's own box would count was not looked into. The sign-off's ``routing`` check
runs the router's checker over the die, and on this database it passed with 0 violations in
runs release-1.0 and release-1.1.

Open
====

- The corner fix of change 1 takes every corner marker of the checker on a routed net as an
  error. These seven show that some of the checker's corner markers have no corner in the drawn
  metal; the 13 that the fix mended on the ECO route were not held to the deck in the same way.
- Only the seven places were clipped. The deck was not run over the whole area, so corner errors
  that the checker does not report there are not excluded.
