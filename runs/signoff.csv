name,figure,value
wfc,bench_cycles,15654
wfc,bench_latency_cycles,12
wfc,bench_power_from_ns,924983
wfc,bench_power_to_ns,1.01486e+06
wfc,bench_throughput_permille,1000
wfc,cell_area_um2,1.16012e+06
wfc,core_area_um2,4.92248e+06
wfc,die_area_um2,5.02195e+06
wfc,excepted_endpoints,12
wfc,exceptions,7
wfc,hold_slack_ns,0.053516
wfc,max_delays_ns,9.708
wfc,period_ns,9.708
wfc,power_mw,46.8544
wfc,setup_slack_ns,0.415235
wfc,synth_cells,51256
wfc,timed_endpoints,39131
wfc,wire_length_um,3.75877e+06
