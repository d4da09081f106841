name,figure,value
ack_proxy,bench_reply_latency_cycles,6
ack_proxy,bench_rx_gbps,2.56
ack_proxy,cell_area_um2,540119
ack_proxy,core_area_um2,3.6971e+06
ack_proxy,die_area_um2,3.70564e+06
ack_proxy,excepted_endpoints,634
ack_proxy,exceptions,35
ack_proxy,hold_slack_ns,0.057861
ack_proxy,max_delays_ns,12.5
ack_proxy,period_ns,12.5
ack_proxy,power_mw,127.322
ack_proxy,setup_slack_ns,1.4111
ack_proxy,synth_cells,33695
ack_proxy,timed_endpoints,47530
ack_proxy,wire_length_um,3.14783e+06
ack_proxy_eco,bench_reply_latency_cycles,6
ack_proxy_eco,bench_rx_gbps,2.56
ack_proxy_eco,cell_area_um2,540158
ack_proxy_eco,core_area_um2,3.6971e+06
ack_proxy_eco,die_area_um2,3.70564e+06
ack_proxy_eco,excepted_endpoints,634
ack_proxy_eco,exceptions,35
ack_proxy_eco,hold_slack_ns,0.024791
ack_proxy_eco,max_delays_ns,12.5
ack_proxy_eco,period_ns,12.5
ack_proxy_eco,power_mw,128.155
ack_proxy_eco,setup_slack_ns,0.915394
ack_proxy_eco,synth_cells,33695
ack_proxy_eco,timed_endpoints,47530
ack_proxy_eco,wire_length_um,3.1007e+06
