name,figure,value
pea_part,bench_cycles_per_row,9
pea_part,bench_idle_end_ns,43031.8
pea_part,bench_idle_start_ns,15798.8
pea_part,bench_pixels_per_cycle,2.66667
pea_part,cell_area_um2,416953
pea_part,core_area_um2,1.20876e+06
pea_part,die_area_um2,1.24646e+06
pea_part,excepted_endpoints,5248
pea_part,exceptions,4
pea_part,hold_slack_ns,0.088546
pea_part,max_delays_ns,29.255
pea_part,period_ns,8.51
pea_part,power_mw,32.9266
pea_part,setup_slack_ns,-0.024194
pea_part,synth_cells,19727
pea_part,timed_endpoints,16653
pea_part,wire_length_um,1.41455e+06
