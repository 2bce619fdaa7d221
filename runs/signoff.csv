name,figure,value
mlppp,bench_rx_latency_max_cycles,145.7
mlppp,bench_rx_latency_mean_cycles,91.5
mlppp,bench_rx_mbps,6400
mlppp,bench_tx_buffer_read_cycles,4
mlppp,bench_tx_latency_max_cycles,2614.9
mlppp,bench_tx_latency_mean_cycles,1356.4
mlppp,bench_tx_mbps,6400
mlppp,cell_area_um2,3.40516e+06
mlppp,core_area_um2,7.78768e+06
mlppp,die_area_um2,7.91158e+06
mlppp,excepted_endpoints,68092
mlppp,exceptions,14
mlppp,hold_slack_ns,0.066929
mlppp,max_delays_ns,73.4375
mlppp,period_ns,7.8125
mlppp,power_mw,88.9953
mlppp,setup_slack_ns,0.317625
mlppp,synth_cells,149218
mlppp,timed_endpoints,185709
mlppp,wire_length_um,1.35096e+07
