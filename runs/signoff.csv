name,figure,value
riverton_d2d,bench_burst_stall_link_cycles,86
riverton_d2d,bench_idle_end_ns,88383
riverton_d2d,bench_idle_start_ns,8385
riverton_d2d,bench_resend_link_cycles,12
riverton_d2d,bench_words_per_kcycle,889
riverton_d2d,bench_workload_end_ns,308377
riverton_d2d,bench_workload_start_ns,41717
riverton_d2d,cell_area_um2,522098
riverton_d2d,core_area_um2,7.08309e+06
riverton_d2d,die_area_um2,7.23066e+06
riverton_d2d,excepted_endpoints,1092
riverton_d2d,exceptions,20
riverton_d2d,hold_slack_ns,0.020847
riverton_d2d,max_delays_ns,53.327
riverton_d2d,period_ns,13.333
riverton_d2d,power_mw,107.067
riverton_d2d,setup_slack_ns,0.436017
riverton_d2d,synth_cells,32984
riverton_d2d,timed_endpoints,34525
riverton_d2d,wire_length_um,4.33997e+06
