# extraction of a routed database with the platform's rules, as the flow's final report does;
# the kit has one set of rules, so one SPEF serves every corner
read_db $::env(RESULTS_DIR)/$::env(HOLD_FROM).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_SPEF)
