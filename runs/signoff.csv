name,figure,value
a2a_pull,bench_beats_per_cycle,1
a2a_pull,bench_read_interval_cycles,2
a2a_pull,bench_tag_reuse_cycles,4
a2a_pull,cell_area_um2,17976.1
a2a_pull,core_area_um2,52904.8
a2a_pull,die_area_um2,53907.4
a2a_pull,excepted_endpoints,556
a2a_pull,exceptions,29
a2a_pull,hold_slack_ns,0.009024
a2a_pull,max_delays_ns,1.1111
a2a_pull,period_ns,1.1111
a2a_pull,power_mw,83.1014
a2a_pull,setup_slack_ns,0.003096
a2a_pull,synth_cells,97757
a2a_pull,timed_endpoints,150575
a2a_pull,wire_length_um,1.10663e+06
