name,figure,value
pea_part,cell_area_um2,414454
pea_part,core_area_um2,1.20876e+06
pea_part,die_area_um2,1.24646e+06
pea_part,excepted_endpoints,5248
pea_part,exceptions,4
pea_part,hold_slack_ns,0.031009
pea_part,max_delays_ns,29.255
pea_part,period_ns,8.51
pea_part,power_mw,32.8399
pea_part,setup_slack_ns,-0.068206
pea_part,synth_cells,19727
pea_part,timed_endpoints,16653
pea_part,wire_length_um,1.41182e+06
