name,figure,value
sempach_vrf,bench_chain_cycles,32
sempach_vrf,bench_cycles,376
sempach_vrf,bench_read_latency_cycles,12
sempach_vrf,bench_workload_end_ns,668
sempach_vrf,bench_workload_start_ns,276
sempach_vrf,cell_area_um2,6162.16
sempach_vrf,core_area_um2,172876
sempach_vrf,die_area_um2,173460
sempach_vrf,excepted_endpoints,1589
sempach_vrf,exceptions,22
sempach_vrf,hold_slack_ns,0.004329
sempach_vrf,max_delays_ns,1
sempach_vrf,multicycles,3
sempach_vrf,period_ns,1.04167
sempach_vrf,power_mw,373.128
sempach_vrf,setup_slack_ns,0.045113
sempach_vrf,synth_cells,21641
sempach_vrf,timed_endpoints,49006
sempach_vrf,wire_length_um,650556
vrf_lane,bench_chain_cycles,32
vrf_lane,bench_cycles,376
vrf_lane,bench_read_latency_cycles,12
vrf_lane,bench_workload_end_ns,668
vrf_lane,bench_workload_start_ns,276
vrf_lane,cell_area_um2,5103.83
vrf_lane,core_area_um2,16068.3
vrf_lane,die_area_um2,16348
vrf_lane,excepted_endpoints,24
vrf_lane,exceptions,4
vrf_lane,hold_slack_ns,0.005062
vrf_lane,period_ns,1.04167
vrf_lane,power_mw,43.848
vrf_lane,setup_slack_ns,0.011049
vrf_lane,synth_cells,23689
vrf_lane,timed_endpoints,34102
vrf_lane,wire_length_um,290978
