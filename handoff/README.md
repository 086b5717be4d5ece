# Hand-off views of cheonan_css

Generated files: do not edit. `make handoff` writes them into `build/handoff` from the final
database (`6_final.odb` and its SPEF), and they are copied here from run signoff7
(runs/signoff7.rst, commit d30ac5d). Run release-1.0 (runs/release-1.0.rst, commit 07a5aa1) built them again from a clean checkout, and its sign-off's rebuilt check found each
equal to the one committed here (9 of 9); `clock_skew.txt` also equals that run's. The sign-off's rebuilt check compares each with the one
that a run has just built (`[[rebuilt]]` in signoff/cheonan_css.toml).

| file | written by | content |
|---|---|---|
| `cheonan_css.lef` | `flow/handoff_abstract.tcl` | abstract: outline, signal pins on their layers, VDD and VSS pins on the M9 straps, obstructions on M1 to M7 and the M8 straps |
| `cheonan_css_func_ss_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | timing model, func mode, SS, late and early delays |
| `cheonan_css_func_tt_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | the same at TT |
| `cheonan_css_func_ff_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | the same at FF |
| `cheonan_css_shift_ss_max.lib`, `_min.lib` | `flow/handoff_model.tcl` | timing model, shift mode, SS |
| `cheonan_css_*.txt` | `flow/handoff_model.tcl` | ports that each model leaves untimed |
| `clock_skew.txt` | `make check-clock` (`flow/clock_report.tcl`) | inter-domain skew at every crossing flop pair among clk_ln, clk_h and clk_q, func and shift, SS and FF |

Each model was written in a session with its one corner and mode loaded. `make check-handoff`
reads the LEF against the final database and times each model pair in a wrapper against the
flat layout's port slack (10 ps).

The constraints of each mode are `constraints/func.sdc` and `constraints/shift.sdc`, as signed
off. The gate netlists (with and without supply pins), SPEF, DEF and GDS are built files in
`build/handoff` and are not committed.

The timing models of change 1 (release 1.1, commit c2a6f6a), written by `make eco1-handoff`
from the ECO's final database, are under `handoff/eco1` (see its README); the abstract LEF of
that database equals the one here.
