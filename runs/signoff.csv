name,figure,value
wfc,bench_cycles,15654
wfc,bench_latency_cycles,12
wfc,bench_power_from_ns,924983
wfc,bench_power_to_ns,1.01486e+06
wfc,bench_throughput_permille,1000
wfc,cell_area_um2,1.20446e+06
wfc,core_area_um2,4.92248e+06
wfc,die_area_um2,5.02195e+06
wfc,excepted_endpoints,12
wfc,exceptions,7
wfc,hold_slack_ns,0.061704
wfc,max_delays_ns,9.708
wfc,period_ns,9.708
wfc,power_mw,48.2596
wfc,setup_slack_ns,0.289287
wfc,synth_cells,51410
wfc,timed_endpoints,39136
wfc,wire_length_um,3.80915e+06
wfc_eco1,bench_cycles,15654
wfc_eco1,bench_latency_cycles,12
wfc_eco1,bench_power_from_ns,924983
wfc_eco1,bench_power_to_ns,1.01486e+06
wfc_eco1,bench_throughput_permille,1000
wfc_eco1,cell_area_um2,1.16075e+06
wfc_eco1,core_area_um2,4.92248e+06
wfc_eco1,die_area_um2,5.02195e+06
wfc_eco1,excepted_endpoints,12
wfc_eco1,exceptions,7
wfc_eco1,hold_slack_ns,0.05352
wfc_eco1,max_delays_ns,9.708
wfc_eco1,period_ns,9.708
wfc_eco1,power_mw,46.8641
wfc_eco1,setup_slack_ns,0.406464
wfc_eco1,synth_cells,51430
wfc_eco1,timed_endpoints,39136
wfc_eco1,wire_length_um,3.76419e+06
