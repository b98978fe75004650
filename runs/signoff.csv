name,figure,value
otc_chip,bench_bp_end_ns,1.11568e+07
otc_chip,bench_bp_start_ns,1.05973e+07
otc_chip,bench_lanes,2
otc_chip,bench_readout_cycles,789
otc_chip,bench_ready_cycles,69521
otc_chip,bench_weak_share_percent,0
otc_chip,cell_area_um2,868198
otc_chip,core_area_um2,3.53748e+06
otc_chip,die_area_um2,6.77561e+06
otc_chip,excepted_endpoints,13606
otc_chip,exceptions,16
otc_chip,hold_slack_ns,0.02155
otc_chip,max_delays_ns,8.62
otc_chip,period_ns,8.62
otc_chip,power_mw,22.524
otc_chip,ready_margin_cycles,-23479
otc_chip,setup_slack_ns,0.142418
otc_chip,synth_cells,39224
otc_chip,timed_endpoints,39962
otc_chip,wire_length_um,3.60416e+06
otc_chip_eco,bench_bp_end_ns,1.11568e+07
otc_chip_eco,bench_bp_start_ns,1.05973e+07
otc_chip_eco,bench_lanes,2
otc_chip_eco,bench_readout_cycles,789
otc_chip_eco,bench_ready_cycles,69521
otc_chip_eco,bench_weak_share_percent,0
otc_chip_eco,cell_area_um2,868198
otc_chip_eco,core_area_um2,3.53748e+06
otc_chip_eco,die_area_um2,6.77561e+06
otc_chip_eco,excepted_endpoints,13606
otc_chip_eco,exceptions,16
otc_chip_eco,hold_slack_ns,0.02155
otc_chip_eco,max_delays_ns,8.62
otc_chip_eco,period_ns,8.62
otc_chip_eco,power_mw,22.524
otc_chip_eco,ready_margin_cycles,-23479
otc_chip_eco,setup_slack_ns,0.142418
otc_chip_eco,synth_cells,39224
otc_chip_eco,timed_endpoints,39962
otc_chip_eco,wire_length_um,3.60417e+06
