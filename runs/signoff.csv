name,figure,value
ugs,bench_cycles,16914
ugs,bench_lanes,8
ugs,bench_set_cycles,16914
ugs,bench_set_latency,18340
ugs,cell_area_um2,10391.6
ugs,core_area_um2,30893.7
ugs,die_area_um2,32437.1
ugs,excepted_endpoints,600
ugs,exceptions,29
ugs,hold_slack_ns,0.000226
ugs,max_delays_ns,11.111
ugs,period_ns,1.111
ugs,power_mw,53.9688
ugs,set_cycles_at_8_lanes,16914
ugs,setup_slack_ns,0.067162
ugs,synth_cells,68651
ugs,timed_endpoints,45407
ugs,wire_length_um,541481
