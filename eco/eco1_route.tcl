# change 1: detailed routing of the changed nets in a scratch design read from the held DEF, in
# which every other net is special wiring. From the database the router crashed at its end.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
read_guides $::env(ECO_HELD_GUIDES)
set_thread_count $::env(ECO_THREADS)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
write_db $::env(ECO_ROUTED_ODB)
