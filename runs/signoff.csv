name,figure,value
rx_lane,bench_cycles,11888
rx_lane,bench_latency_cycles,17
rx_lane,cell_area_um2,2837.83662
rx_lane,core_area_um2,5164.5276
rx_lane,die_area_um2,5505.1164
rx_lane,excepted_endpoints,156
rx_lane,exceptions,12
rx_lane,hold_slack_ns,0.005264
rx_lane,max_delays_ns,0.7
rx_lane,period_ns,0.8889
rx_lane,power_mw,7.278315552993421
rx_lane,setup_slack_ns,0.023215
rx_lane,synth_cells,15726
rx_lane,timed_endpoints,12796
rx_lane,wire_length_um,78447.616
