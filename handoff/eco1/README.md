# Hand-off timing models of release 1.1 (change 1)

Generated files: do not edit. `make eco1-handoff` writes them into `build/eco1/handoff` from
the ECO's final database (`build/eco1/flow/results/asap7/cheonan_css/base/6_final.odb` and its
SPEF) with the release's recipes (`flow/handoff.mk`, `flow/handoff_model.tcl`, one session for
each corner and mode). They were copied here from that target's run on the ECO database built
in one checkout with the ECO stages as committed with these files. The ECO configuration's rebuilt check
(`[[rebuilt]]` in signoff/cheonan_css_eco1.toml) compares each with the one that a run has just
built.

Run release-1.1 (runs/release-1.1.rst), a clean clone at commit c2a6f6a, built them again and
its rebuilt check found them equal (9 of 9 with the LEF); that record gives the sizes and
SHA-256 sums of every built hand-off file of release 1.1.

The views are those of the table in `handoff/README.md`, for release 1.1. The ECO adds cells
in free sites only and keeps every port, pin and the outline, so the abstract LEF that the
same target writes must equal release 1.0's `handoff/cheonan_css.lef`, and the rebuilt check
compares it with that file. The models' untimed-port lists (`cheonan_css_*.txt`) written from
the ECO database equal release 1.0's and are not repeated here.

Against release 1.0's models, read line by line by a short comparison of the numbers in each
pair of files: the area goes from 15,006.9 to 15,010.5 um2 (the 22 cells); the clock-to-output
arcs of `st_lock[*]` are up to 29.1 ps slower at SS (12.4 ps at FF), since those nets now also
drive the previous-lock registers and the fall detector; the other status counts move by
2.9 ps or less, from the new loads on clk_q leaves and the release nets routed again around the
new cells; 11 pins change in each file. The status outputs have a 1,900 ps output budget in a 3,556 ps clk_q
period (constraints/func.sdc), against clock-to-output of about 0.6 ns at SS. Release 1.0's
models in `handoff/` stay those that the release 1.0 configuration compares.
