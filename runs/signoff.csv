name,figure,value
mlppp,bench_rx_latency_max_cycles,145.7
mlppp,bench_rx_latency_mean_cycles,91.5
mlppp,bench_rx_mbps,6400
mlppp,bench_tx_buffer_read_cycles,4
mlppp,bench_tx_latency_max_cycles,2672.3
mlppp,bench_tx_latency_mean_cycles,1346.8
mlppp,bench_tx_mbps,6400
mlppp,cell_area_um2,3.36253e+06
mlppp,core_area_um2,7.78768e+06
mlppp,die_area_um2,7.91158e+06
mlppp,excepted_endpoints,57650
mlppp,exceptions,14
mlppp,hold_slack_ns,0.12779
mlppp,max_delays_ns,73.4375
mlppp,period_ns,7.8125
mlppp,power_mw,86.4868
mlppp,setup_slack_ns,0.318728
mlppp,synth_cells,149008
mlppp,timed_endpoints,174971
mlppp,wire_length_um,1.35252e+07
