name,figure,value
teignmouth_hdr,bench_cycles,44032
teignmouth_hdr,bench_latency_cycles,3408
teignmouth_hdr,bench_pixels_per_clock,2
teignmouth_hdr,cell_area_um2,1.7243e+06
teignmouth_hdr,core_area_um2,4.525e+06
teignmouth_hdr,die_area_um2,4.5885e+06
teignmouth_hdr,excepted_endpoints,92
teignmouth_hdr,exceptions,20
teignmouth_hdr,hold_slack_ns,0.032386
teignmouth_hdr,max_delays_ns,6.667
teignmouth_hdr,period_ns,6.667
teignmouth_hdr,power_mw,180.49
teignmouth_hdr,setup_slack_ns,0.33799
teignmouth_hdr,synth_cells,98219
teignmouth_hdr,timed_endpoints,90975
teignmouth_hdr,wire_length_um,7.2076e+06
teignmouth_hdr_165,bench_cycles,44043
teignmouth_hdr_165,bench_latency_cycles,3408
teignmouth_hdr_165,bench_pixels_per_clock,2
teignmouth_hdr_165,cell_area_um2,1.74782e+06
teignmouth_hdr_165,core_area_um2,4.52502e+06
teignmouth_hdr_165,die_area_um2,4.58855e+06
teignmouth_hdr_165,excepted_endpoints,119
teignmouth_hdr_165,exceptions,19
teignmouth_hdr_165,hold_slack_ns,0.084234
teignmouth_hdr_165,max_delays_ns,12.06
teignmouth_hdr_165,period_ns,6.06
teignmouth_hdr_165,power_mw,194.69
teignmouth_hdr_165,setup_slack_ns,0.128908
teignmouth_hdr_165,synth_cells,100416
teignmouth_hdr_165,timed_endpoints,86323
teignmouth_hdr_165,wire_length_um,6.81308e+06
teignmouth_hdr_165_eco2,bench_cycles,44043
teignmouth_hdr_165_eco2,bench_latency_cycles,3408
teignmouth_hdr_165_eco2,bench_pixels_per_clock,2
teignmouth_hdr_165_eco2,cell_area_um2,1.74506e+06
teignmouth_hdr_165_eco2,core_area_um2,4.52502e+06
teignmouth_hdr_165_eco2,die_area_um2,4.58855e+06
teignmouth_hdr_165_eco2,excepted_endpoints,92
teignmouth_hdr_165_eco2,exceptions,20
teignmouth_hdr_165_eco2,hold_slack_ns,0.068051
teignmouth_hdr_165_eco2,max_delays_ns,12.06
teignmouth_hdr_165_eco2,period_ns,6.06
teignmouth_hdr_165_eco2,power_mw,194.443
teignmouth_hdr_165_eco2,setup_slack_ns,0.213195
teignmouth_hdr_165_eco2,synth_cells,100537
teignmouth_hdr_165_eco2,timed_endpoints,86215
teignmouth_hdr_165_eco2,wire_length_um,6.84206e+06
teignmouth_hdr_eco1,bench_cycles,44032
teignmouth_hdr_eco1,bench_latency_cycles,3408
teignmouth_hdr_eco1,bench_pixels_per_clock,2
teignmouth_hdr_eco1,cell_area_um2,1.72636e+06
teignmouth_hdr_eco1,core_area_um2,4.52502e+06
teignmouth_hdr_eco1,die_area_um2,4.58855e+06
teignmouth_hdr_eco1,excepted_endpoints,92
teignmouth_hdr_eco1,exceptions,20
teignmouth_hdr_eco1,hold_slack_ns,0.032574
teignmouth_hdr_eco1,max_delays_ns,6.667
teignmouth_hdr_eco1,period_ns,6.667
teignmouth_hdr_eco1,power_mw,180.681
teignmouth_hdr_eco1,setup_slack_ns,0.195207
teignmouth_hdr_eco1,synth_cells,98174
teignmouth_hdr_eco1,timed_endpoints,91003
teignmouth_hdr_eco1,wire_length_um,7.22761e+06
