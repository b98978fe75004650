name,figure,value
otc_chip,bench_bp_end_ns,1.11572e+07
otc_chip,bench_bp_start_ns,1.05977e+07
otc_chip,bench_lanes,2
otc_chip,bench_readout_cycles,789
otc_chip,bench_ready_cycles,69521
otc_chip,bench_weak_share_percent,0
otc_chip,cell_area_um2,870878
otc_chip,core_area_um2,3.86075e+06
otc_chip,die_area_um2,7.2146e+06
otc_chip,excepted_endpoints,13632
otc_chip,exceptions,16
otc_chip,hold_slack_ns,0.021543
otc_chip,max_delays_ns,8.62
otc_chip,period_ns,8.62
otc_chip,power_mw,22.4335
otc_chip,ready_margin_cycles,-23479
otc_chip,setup_slack_ns,0.178886
otc_chip,synth_cells,39249
otc_chip,timed_endpoints,40037
otc_chip,wire_length_um,3.5785e+06
