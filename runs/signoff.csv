name,figure,value
rs_engine,bench_degraded_latency_cycles,8
rs_engine,bench_degraded_read_bytes_per_ns,40.6
rs_engine,bench_page_cycles,40.22
rs_engine,cell_area_um2,11210.8
rs_engine,core_area_um2,84409.1
rs_engine,die_area_um2,84714.9
rs_engine,excepted_endpoints,208
rs_engine,exceptions,18
rs_engine,hold_slack_ns,0.008328
rs_engine,max_delays_ns,1
rs_engine,period_ns,1
rs_engine,power_mw,136.478
rs_engine,setup_slack_ns,-0.032932
rs_engine,synth_cells,59047
rs_engine,timed_endpoints,66750
rs_engine,wire_length_um,590066
rs_slice,bench_degraded_latency_cycles,8
rs_slice,bench_degraded_read_bytes_per_ns,40.6
rs_slice,bench_page_cycles,40.22
rs_slice,cell_area_um2,6420.52
rs_slice,core_area_um2,15066.2
rs_slice,die_area_um2,15367.3
rs_slice,excepted_endpoints,0
rs_slice,exceptions,4
rs_slice,hold_slack_ns,0.006151
rs_slice,period_ns,1
rs_slice,power_mw,30.1981
rs_slice,setup_slack_ns,0.01043
rs_slice,synth_cells,38602
rs_slice,timed_endpoints,29974
rs_slice,wire_length_um,344790
