# detailed routing of the nets to route in the held design read from DEF, in which every other
# net is special wiring
foreach lef $::env(HELD_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)
read_guides $::env(HELD_GUIDES)
set_thread_count $::env(HELD_THREADS)
detailed_route -output_drc $::env(HELD_DRC_REPORT) -droute_end_iter $::env(HELD_ITERATIONS) -verbose 1
write_db $::env(HELD_ROUTED)
