name,figure,value
pimc,bench_rx_latency,6
pimc,bench_rx_msps,491.63
pimc,bench_tx_latency,20
pimc,cell_area_um2,11228
pimc,cell_power_mw,17.7426
pimc,core_area_um2,31332.5
pimc,die_area_um2,33000.9
pimc,excepted_endpoints,2158
pimc,exceptions,24
pimc,hold_slack_ns,0.005935
pimc,max_delays_ns,16.3294
pimc,period_ns,0.9042
pimc,power_mw,74.4648
pimc,setup_slack_ns,0.009083
pimc,synth_cells,85448
pimc,timed_endpoints,26224
pimc,wire_length_um,440653
pimc-eco,bench_rx_latency,6
pimc-eco,bench_rx_msps,491.63
pimc-eco,bench_tx_latency,20
pimc-eco,cell_area_um2,11178.1
pimc-eco,core_area_um2,31332.5
pimc-eco,die_area_um2,33000.9
pimc-eco,excepted_endpoints,2158
pimc-eco,exceptions,24
pimc-eco,hold_slack_ns,0.00485
pimc-eco,max_delays_ns,16.3294
pimc-eco,period_ns,0.9042
pimc-eco,power_mw,75.6826
pimc-eco,setup_slack_ns,0.004665
pimc-eco,synth_cells,87745
pimc-eco,timed_endpoints,26066
pimc-eco,wire_length_um,441376
