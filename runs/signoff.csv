name,figure,value
alsephina_mos,bench_cycles,6277
alsephina_mos,bench_frame_end_ns,48241.4
alsephina_mos,bench_frame_start_ns,5671.3
alsephina_mos,bench_latency_cycles,18
alsephina_mos,bench_stall_cycles,0
alsephina_mos,bench_throughput_pct,100
alsephina_mos,cell_area_um2,1.12445e+06
alsephina_mos,core_area_um2,3.4568e+06
alsephina_mos,die_area_um2,3.56409e+06
alsephina_mos,excepted_endpoints,18222
alsephina_mos,exceptions,8
alsephina_mos,hold_slack_ns,0.058004
alsephina_mos,max_delays_ns,8.333
alsephina_mos,period_ns,8.333
alsephina_mos,power_mw,28.6042
alsephina_mos,setup_slack_ns,0.344804
alsephina_mos,synth_cells,98035
alsephina_mos,timed_endpoints,47568
alsephina_mos,wire_length_um,3.84797e+06
