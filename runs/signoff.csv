name,figure,value
otc_chip,bench_bp_end_ns,1.10817e+07
otc_chip,bench_bp_start_ns,1.05222e+07
otc_chip,bench_lanes,2
otc_chip,bench_readout_cycles,779
otc_chip,bench_ready_cycles,69511
otc_chip,cell_area_um2,718105
otc_chip,core_area_um2,3.53748e+06
otc_chip,die_area_um2,6.77561e+06
otc_chip,excepted_endpoints,10452
otc_chip,exceptions,16
otc_chip,hold_slack_ns,0.020745
otc_chip,max_delays_ns,8.62
otc_chip,period_ns,8.62
otc_chip,power_mw,22.7062
otc_chip,ready_margin_cycles,-23489
otc_chip,setup_slack_ns,0.127255
otc_chip,synth_cells,31402
otc_chip,timed_endpoints,34317
otc_chip,wire_length_um,2.79414e+06
