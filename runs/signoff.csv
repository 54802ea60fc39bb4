name,figure,value
plcr,bench_bist_cycles,5123
plcr,bench_cycles_per_decision,4
plcr,bench_cycles_per_refund,4
plcr,bench_latency_max_cycles,10
plcr,bench_latency_min_cycles,10
plcr,cell_area_um2,4322.88
plcr,core_area_um2,34437.4
plcr,die_area_um2,35292.3
plcr,excepted_endpoints,360
plcr,exceptions,18
plcr,hold_slack_ns,0.01364
plcr,latency_spread_cycles,0
plcr,max_delays_ns,1
plcr,period_ns,1
plcr,power_mw,108.456
plcr,setup_slack_ns,0.032246
plcr,synth_cells,24788
plcr,timed_endpoints,30424
plcr,wire_length_um,340385
