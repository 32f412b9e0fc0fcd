name,figure,value
nxu_bank,bench_cycles,228539
nxu_bank,bench_rx_bits_per_cycle,64
nxu_bank,bench_tx_bits_per_cycle,64
nxu_bank,bench_workload_from_ns,215848
nxu_bank,bench_workload_to_ns,218283
nxu_bank,cell_area_um2,2450.13
nxu_bank,core_area_um2,13103.8
nxu_bank,die_area_um2,13625.1
nxu_bank,excepted_endpoints,0
nxu_bank,exceptions,2
nxu_bank,hold_slack_ns,0.007318
nxu_bank,period_ns,1
nxu_bank,power_mw,42.2872
nxu_bank,setup_slack_ns,0.012956
nxu_bank,synth_cells,20733
nxu_bank,timed_endpoints,5048
nxu_bank,wire_length_um,287325
nxu_bank_g11,bench_cycles,210588
nxu_bank_g11,bench_rx_bits_per_cycle,64
nxu_bank_g11,bench_tx_bits_per_cycle,64
nxu_bank_g11,bench_workload_from_ns,179958
nxu_bank_g11,bench_workload_to_ns,182173
nxu_bank_g11,cell_area_um2,2651.36
nxu_bank_g11,core_area_um2,13103.8
nxu_bank_g11,die_area_um2,13625.1
nxu_bank_g11,excepted_endpoints,0
nxu_bank_g11,exceptions,2
nxu_bank_g11,hold_slack_ns,0.011727
nxu_bank_g11,period_ns,0.909
nxu_bank_g11,power_mw,45.0739
nxu_bank_g11,setup_slack_ns,0.005941
nxu_bank_g11,synth_cells,20733
nxu_bank_g11,timed_endpoints,5048
nxu_bank_g11,wire_length_um,320986
nxu_top,bench_cycles,228539
nxu_top,bench_rx_bits_per_cycle,64
nxu_top,bench_tx_bits_per_cycle,64
nxu_top,bench_workload_from_ns,215848
nxu_top,bench_workload_to_ns,218283
nxu_top,cell_area_um2,1908.39
nxu_top,core_area_um2,65926.1
nxu_top,die_area_um2,67104.7
nxu_top,excepted_endpoints,350
nxu_top,exceptions,11
nxu_top,hold_slack_ns,0.005193
nxu_top,max_delays_ns,1
nxu_top,period_ns,1
nxu_top,power_mw,197.528
nxu_top,setup_slack_ns,0.011055
nxu_top,synth_cells,6320
nxu_top,timed_endpoints,11635
nxu_top,wire_length_um,185652
nxu_top_eco,bench_cycles,228599
nxu_top_eco,bench_rx_bits_per_cycle,64
nxu_top_eco,bench_tx_bits_per_cycle,64
nxu_top_eco,bench_workload_from_ns,215848
nxu_top_eco,bench_workload_to_ns,218283
nxu_top_eco,cell_area_um2,1929.46
nxu_top_eco,core_area_um2,65926.1
nxu_top_eco,die_area_um2,67104.7
nxu_top_eco,eco_cells,129
nxu_top_eco,excepted_endpoints,350
nxu_top_eco,exceptions,11
nxu_top_eco,hold_slack_ns,0.005546
nxu_top_eco,max_delays_ns,1
nxu_top_eco,period_ns,1
nxu_top_eco,power_mw,197.531
nxu_top_eco,setup_slack_ns,0.007117
nxu_top_eco,synth_cells,6483
nxu_top_eco,timed_endpoints,11759
nxu_top_eco,wire_length_um,189472
nxu_top_g11,bench_cycles,210588
nxu_top_g11,bench_rx_bits_per_cycle,64
nxu_top_g11,bench_tx_bits_per_cycle,64
nxu_top_g11,bench_workload_from_ns,179958
nxu_top_g11,bench_workload_to_ns,182173
nxu_top_g11,cell_area_um2,2088.21
nxu_top_g11,core_area_um2,65926.1
nxu_top_g11,die_area_um2,67104.7
nxu_top_g11,excepted_endpoints,350
nxu_top_g11,exceptions,11
nxu_top_g11,hold_slack_ns,0.005139
nxu_top_g11,max_delays_ns,0.909
nxu_top_g11,period_ns,0.909
nxu_top_g11,power_mw,211.039
nxu_top_g11,setup_slack_ns,0.005659
nxu_top_g11,synth_cells,6471
nxu_top_g11,timed_endpoints,11768
nxu_top_g11,wire_length_um,195504
