# change 1: detailed routing of the nets without wires, every other net held as special wiring
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb eco1_0_release.sdc
set arguments ""
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt {*}$arguments -verbose 1
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
