name,figure,value
pea_part,bench_cycles_per_row,9
pea_part,bench_idle_end_ns,43031.8
pea_part,bench_idle_start_ns,15798.8
pea_part,bench_pixels_per_cycle,2.66667
pea_part,bench_virus_end_ns,77104.9
pea_part,bench_virus_start_ns,47932.6
pea_part,cell_area_um2,426743
pea_part,core_area_um2,1.2794e+06
pea_part,die_area_um2,1.31746e+06
pea_part,excepted_endpoints,5248
pea_part,exceptions,4
pea_part,hold_slack_ns,0.07236
pea_part,max_delays_ns,29.255
pea_part,period_ns,8.51
pea_part,power_mw,42.4053
pea_part,setup_slack_ns,0.144692
pea_part,synth_cells,19874
pea_part,timed_endpoints,16665
pea_part,wire_length_um,1.41764e+06
pea_top,bench_cycles_per_row,9
pea_top,bench_idle_end_ns,43031.8
pea_top,bench_idle_start_ns,15798.8
pea_top,bench_pixels_per_cycle,2.66667
pea_top,bench_virus_end_ns,77104.9
pea_top,bench_virus_start_ns,47932.6
pea_top,cell_area_um2,403334
pea_top,core_area_um2,9.21828e+06
pea_top,die_area_um2,9.54347e+06
pea_top,excepted_endpoints,6796
pea_top,exceptions,4
pea_top,hold_slack_ns,0.102234
pea_top,max_delays_ns,29.255
pea_top,period_ns,8.51
pea_top,power_mw,238.45
pea_top,setup_slack_ns,0.474976
pea_top,synth_cells,8867
pea_top,timed_endpoints,21172
pea_top,wire_length_um,3.82153e+06
