# Hand-off views of cheonan_css

Generated files: do not edit. `make handoff` writes them into `build/handoff` from the final
database (`6_final.odb` and its SPEF), and the Liberty models, the lists of untimed ports, the
spare list and `clock_skew.txt` here are release 2.0's, copied from run respin4
(runs/respin4.rst). The abstract LEF is release 1.0's file (run signoff7, commit d30ac5d): the
respin keeps the outline, pins and pin order, and the LEF that run respin4 built equals it. The
sign-off's rebuilt check compares each file named by `[[rebuilt]]` in signoff/cheonan_css.toml
with the one that a run has just built.

| file | written by | content |
|---|---|---|
| `cheonan_css.lef` | `flow/handoff_abstract.tcl` | abstract: outline, signal pins on their layers, VDD and VSS pins on the M9 straps, obstructions on M1 to M7 and the M8 straps |
| `cheonan_css_func_ss_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | timing model, func mode, SS, late and early delays |
| `cheonan_css_func_tt_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | the same at TT |
| `cheonan_css_func_ff_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | the same at FF |
| `cheonan_css_shift_ss_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | timing model, shift mode, SS |
| `cheonan_css_shift_tt_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | the same at TT |
| `cheonan_css_shift_ff_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | the same at FF |
| `cheonan_css_*.txt` | `flow/handoff_model.tcl` | ports that each model leaves untimed |
| `cheonan_css_spares.txt` | `flow/handoff_spares.tcl` | every spare cell: instance, cell, position, orientation and tie net, for a metal-only change (integration notes, spare cells) |
| `clock_skew.txt` | `make check-clock` (`flow/clock_report.tcl`) | inter-domain skew at every crossing flop pair among clk_ln, clk_h and clk_q, func and shift, SS and FF |

Each model was written in a session with its one corner and mode loaded. `make check-handoff`
reads the LEF against the final database and times each model pair in a wrapper against the
flat layout's port slack (10 ps).

The constraints of each mode are `constraints/func.sdc` and `constraints/shift.sdc`, as signed
off. The gate netlists (with and without supply pins), SPEF, DEF and GDS are built files in
`build/handoff` and are not committed.

The shift-mode models are written with scan_en's case value of 1 on the scan flops' SE pins rather
than on the port (`flow/shift_case.tcl`), so that the registers behind the steering unit's clock
gates, and the scan ports whose chains start or end there, are timed; the signed-off shift SDC
holds the port at 1.

Releases 1.0 and 1.1 shipped the models of their commits, 07a5aa1 and c2a6f6a (`handoff/eco1`
there); `git show 07a5aa1:handoff/README.md` gives release 1.0's list.
