name,figure,value
fsc_bank,bench_header_latency_cycles,2
fsc_bank,bench_hit_latency_cycles,10
fsc_bank,bench_requests_per_kcycle,1996
fsc_bank,cell_area_um2,8165.27
fsc_bank,core_area_um2,27965.6
fsc_bank,die_area_um2,29047.3
fsc_bank,excepted_endpoints,0
fsc_bank,exceptions,3
fsc_bank,hold_slack_ns,0.006819
fsc_bank,period_ns,0.84
fsc_bank,power_mw,88.5718
fsc_bank,setup_slack_ns,-0.050108
fsc_bank,synth_cells,47698
fsc_bank,timed_endpoints,35511
fsc_bank,wire_length_um,778004
fsc_slice,bench_header_latency_cycles,2
fsc_slice,bench_hit_latency_cycles,9
fsc_slice,bench_requests_per_kcycle,1997
fsc_slice,cell_area_um2,9342.46
fsc_slice,core_area_um2,268088
fsc_slice,die_area_um2,268088
fsc_slice,excepted_endpoints,416
fsc_slice,exceptions,10
fsc_slice,hold_slack_ns,0.001103
fsc_slice,max_delays_ns,0.84
fsc_slice,period_ns,0.84
fsc_slice,power_mw,748.301
fsc_slice,setup_slack_ns,-0.247601
fsc_slice,synth_cells,39076
fsc_slice,timed_endpoints,68668
fsc_slice,wire_length_um,978000
