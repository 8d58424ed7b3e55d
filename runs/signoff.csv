name,figure,value
ring_stop,bench_cycles,15654
ring_stop,bench_dropped_cells,0
ring_stop,bench_idle_latency_cycles,24
ring_stop,bench_max_hop_load,0.5556
ring_stop,bench_ring_loop_cycles,20
ring_stop,bench_stop_cells_per_cycle,0.087
ring_stop,cell_area_um2,6189.21
ring_stop,core_area_um2,20393.3
ring_stop,die_area_um2,21053.5
ring_stop,excepted_endpoints,2
ring_stop,exceptions,2
ring_stop,hold_slack_ns,0.010025
ring_stop,period_ns,0.8888
ring_stop,power_mw,99.7186
ring_stop,setup_slack_ns,0.009344
ring_stop,synth_cells,34878
ring_stop,timed_endpoints,42796
ring_stop,wire_length_um,547851
ring_top,bench_cycles,15654
ring_top,bench_dropped_cells,0
ring_top,bench_idle_latency_cycles,24
ring_top,bench_max_hop_load,0.5556
ring_top,bench_ring_loop_cycles,20
ring_top,bench_stop_cells_per_cycle,0.087
ring_top,cell_area_um2,2395.63
ring_top,core_area_um2,245199
ring_top,die_area_um2,247706
ring_top,excepted_endpoints,146
ring_top,exceptions,12
ring_top,hold_slack_ns,0.002426
ring_top,max_delays_ns,2.6664
ring_top,period_ns,8
ring_top,power_mw,826.392
ring_top,setup_slack_ns,0.037765
ring_top,synth_cells,10934
ring_top,timed_endpoints,29534
ring_top,wire_length_um,332437
