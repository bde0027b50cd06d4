name,figure,value
lze,bench_cycles,285742
lze,bench_incompressible_cycles_per_byte,17.9657
lze,bench_workload_cycles_per_byte,8.6751
lze,cell_area_um2,8722.32
lze,core_area_um2,50860.9
lze,die_area_um2,53016
lze,die_aspect_ratio,1.5
lze,excepted_endpoints,160
lze,exceptions,13
lze,hold_slack_ns,0.003699
lze,max_delays_ns,1.25
lze,period_ns,1.25
lze,power_mw,44.1972
lze,setup_slack_ns,0.010253
lze,synth_cells,51790
lze,timed_endpoints,53428
lze,wire_length_um,730789
