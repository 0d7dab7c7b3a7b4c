name,figure,value
brx,bench_egress_gbps,56.29
brx,bench_report_cycles,22
brx,cell_area_um2,25292.4
brx,core_area_um2,71643.9
brx,die_area_um2,74120.2
brx,excepted_endpoints,15240
brx,exceptions,41
brx,hold_slack_ns,0.003551
brx,max_delays_ns,4.103
brx,period_ns,1
brx,power_mw,197.009
brx,setup_slack_ns,0.008976
brx,synth_cells,157298
brx,timed_endpoints,159021
brx,wire_length_um,1.51275e+06
