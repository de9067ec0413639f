name,figure,value
plover_rsu,bench_cycles,655689
plover_rsu,bench_job_mbps,533
plover_rsu,bench_pass_gap_cycles,77872
plover_rsu,bench_pass_mbps,34128
plover_rsu,bench_sorter_beats_per_cycle,0.363
plover_rsu,bench_sorter_elements_per_cycle,1.072
plover_rsu,bench_sorter_retire_per_cycle,1
plover_rsu,cell_area_um2,19791
plover_rsu,core_area_um2,50469.3
plover_rsu,die_area_um2,52469.2
plover_rsu,excepted_endpoints,64
plover_rsu,exceptions,8
plover_rsu,hold_slack_ns,0.004299
plover_rsu,max_delays_ns,0.9375
plover_rsu,period_ns,0.9375
plover_rsu,power_mw,191.705
plover_rsu,setup_slack_ns,-0.048148
plover_rsu,synth_cells,119611
plover_rsu,timed_endpoints,103845
plover_rsu,wire_length_um,1.3387e+06
