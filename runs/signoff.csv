name,figure,value
plover_rsu,bench_cycles,690123
plover_rsu,bench_job_mbps,506
plover_rsu,bench_pass_gap_cycles,82324
plover_rsu,bench_pass_mbps,34128
plover_rsu,bench_sorter_beats_per_cycle,0.316
plover_rsu,bench_sorter_elements_per_cycle,0.933
plover_rsu,bench_sorter_retire_per_cycle,1
plover_rsu,cell_area_um2,19480.4
plover_rsu,core_area_um2,50469.3
plover_rsu,die_area_um2,52469.2
plover_rsu,excepted_endpoints,8
plover_rsu,exceptions,8
plover_rsu,hold_slack_ns,-0.190874
plover_rsu,max_delays_ns,0.9375
plover_rsu,period_ns,0.9375
plover_rsu,power_mw,189.28
plover_rsu,setup_slack_ns,-0.415196
plover_rsu,synth_cells,113239
plover_rsu,timed_endpoints,97703
plover_rsu,wire_length_um,1.47634e+06
