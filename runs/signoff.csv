name,figure,value
dmi,bench_cycles,352034
dmi,bench_group_cycles,57432
dmi,bench_lanes,1
dmi,bench_virus_end_ns,308338
dmi,bench_virus_steady_ns,94078
dmi,cell_area_um2,1.71178e+06
dmi,core_area_um2,3.78555e+06
dmi,die_area_um2,3.82678e+06
dmi,excepted_endpoints,14002
dmi,exceptions,20
dmi,group_cycles_two_lane_equiv,28716
dmi,hold_slack_ns,0.03222
dmi,max_delays_ns,7
dmi,period_ns,7.142
dmi,power_mw,181.001
dmi,setup_slack_ns,0.029833
dmi,synth_cells,97809
dmi,timed_endpoints,60685
dmi,wire_length_um,5.72142e+06
