name,figure,value
mlppp,bench_rx_latency_max_cycles,145.7
mlppp,bench_rx_latency_mean_cycles,91.5
mlppp,bench_rx_mbps,6400
mlppp,bench_tx_buffer_read_cycles,4
mlppp,bench_tx_latency_max_cycles,2672.3
mlppp,bench_tx_latency_mean_cycles,1346.8
mlppp,bench_tx_mbps,6400
mlppp,cell_area_um2,3.41665e+06
mlppp,core_area_um2,7.78768e+06
mlppp,die_area_um2,7.91158e+06
mlppp,excepted_endpoints,57652
mlppp,exceptions,14
mlppp,hold_slack_ns,0.133286
mlppp,max_delays_ns,73.4375
mlppp,period_ns,7.8125
mlppp,power_mw,89.5876
mlppp,setup_slack_ns,0.222458
mlppp,synth_cells,149029
mlppp,timed_endpoints,174972
mlppp,wire_length_um,1.37678e+07
