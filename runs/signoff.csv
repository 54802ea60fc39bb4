name,figure,value
plcr,bench_bist_cycles,5123
plcr,bench_cycles_per_decision,4
plcr,bench_cycles_per_refund,4
plcr,bench_latency_max_cycles,10
plcr,bench_latency_min_cycles,10
plcr,cell_area_um2,4294.44
plcr,core_area_um2,34437.4
plcr,die_area_um2,35292.3
plcr,excepted_endpoints,356
plcr,exceptions,18
plcr,hold_slack_ns,0.014191
plcr,latency_spread_cycles,0
plcr,max_delays_ns,1
plcr,period_ns,1
plcr,power_mw,108.512
plcr,setup_slack_ns,0.030668
plcr,synth_cells,24678
plcr,timed_endpoints,30400
plcr,wire_length_um,337424
