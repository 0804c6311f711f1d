name,figure,value
davao_tas,bench_gate_latency_cycles,0
davao_tas,bench_rx_stream_cycles,256
davao_tas,bench_tx_frame_cycles,1538
davao_tas,bench_tx_stream_cycles,256
davao_tas,bench_workload_end_ns,471598
davao_tas,bench_workload_frames,254
davao_tas,bench_workload_line_busy_percent,89
davao_tas,bench_workload_start_ns,9038
davao_tas,cell_area_um2,2.50665e+06
davao_tas,core_area_um2,6.96464e+06
davao_tas,die_area_um2,7.0551e+06
davao_tas,excepted_endpoints,5419
davao_tas,exceptions,29
davao_tas,hold_slack_ns,0.041711
davao_tas,max_delays_ns,68
davao_tas,period_ns,8
davao_tas,power_mw,129.083
davao_tas,setup_slack_ns,0.012808
davao_tas,synth_cells,181961
davao_tas,timed_endpoints,118064
davao_tas,wire_length_um,1.03757e+07
