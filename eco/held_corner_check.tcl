# the router's checker over the areas that the corner fix gives, one report each
read_db $::env(CORNER_ODB)
set_thread_count $::env(CORNER_THREADS)
set index 0
foreach area $::env(CORNER_AREAS) {
  incr index
  drt::check_drc -box $area -output_file $::env(CORNER_REPORT)_$index.rpt -marker_name corner_$index
}
