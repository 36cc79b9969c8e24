name,figure,value
pimc,bench_rx_latency,6
pimc,bench_rx_msps,491.63
pimc,bench_tx_latency,20
pimc,cell_area_um2,11160.9
pimc,core_area_um2,31332.5
pimc,die_area_um2,33000.9
pimc,excepted_endpoints,2126
pimc,exceptions,24
pimc,hold_slack_ns,0.001461
pimc,max_delays_ns,16.3294
pimc,period_ns,0.9042
pimc,power_mw,75.6533
pimc,setup_slack_ns,0.0139
pimc,synth_cells,88300
pimc,timed_endpoints,25970
pimc,wire_length_um,438704
