name,figure,value
plcr,bench_bist_cycles,5123
plcr,bench_cycles_per_decision,4
plcr,bench_cycles_per_refund,4
plcr,bench_latency_max_cycles,10
plcr,bench_latency_min_cycles,10
plcr,cell_area_um2,4325.04
plcr,core_area_um2,34437.4
plcr,die_area_um2,35292.3
plcr,excepted_endpoints,364
plcr,exceptions,18
plcr,hold_slack_ns,0.013967
plcr,latency_spread_cycles,0
plcr,max_delays_ns,1
plcr,period_ns,1
plcr,power_mw,108.59
plcr,setup_slack_ns,0.031912
plcr,synth_cells,24681
plcr,timed_endpoints,30426
plcr,wire_length_um,341929
