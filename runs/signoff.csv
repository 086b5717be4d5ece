name,figure,value
cheonan_css,bench_cycles,44485
cheonan_css,bench_stream_gbps,28.27
cheonan_css,cell_area_um2,10357.2
cheonan_css,core_area_um2,24307.7
cheonan_css,die_area_um2,25646.3
cheonan_css,excepted_endpoints,163
cheonan_css,exceptions,9
cheonan_css,hold_slack_ns,0.006992
cheonan_css,max_delays_ns,2.667
cheonan_css,period_ns,0.889
cheonan_css,power_mw,70.8178
cheonan_css,setup_slack_ns,0.067621
cheonan_css,synth_cells,72231
cheonan_css,timed_endpoints,36731
cheonan_css,wire_length_um,390476
cheonan_css_eco1,bench_cycles,44485
cheonan_css_eco1,bench_stream_gbps,28.27
cheonan_css_eco1,cell_area_um2,10366.6
cheonan_css_eco1,core_area_um2,24307.7
cheonan_css_eco1,die_area_um2,25646.3
cheonan_css_eco1,excepted_endpoints,163
cheonan_css_eco1,exceptions,9
cheonan_css_eco1,hold_slack_ns,0.002887
cheonan_css_eco1,max_delays_ns,2.667
cheonan_css_eco1,period_ns,0.889
cheonan_css_eco1,power_mw,70.9411
cheonan_css_eco1,setup_slack_ns,0.042874
cheonan_css_eco1,synth_cells,72051
cheonan_css_eco1,timed_endpoints,36791
cheonan_css_eco1,wire_length_um,400016
