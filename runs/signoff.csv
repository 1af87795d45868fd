name,figure,value
sge_slice,bench_cycles,4760
sge_slice,bench_peak_from_ns,1654
sge_slice,bench_peak_to_ns,4214
sge_slice,bench_rwrite_pct,100
sge_slice,bench_stream_bf16t_pct,100
sge_slice,bench_stream_fp32t_pct,100
sge_slice,bench_stream_fp8t_pct,50
sge_slice,bench_stream_plain_pct,99.69
sge_slice,cell_area_um2,1433.16
sge_slice,core_area_um2,7026.51
sge_slice,die_area_um2,7117.37
sge_slice,excepted_endpoints,0
sge_slice,exceptions,7
sge_slice,hold_slack_ns,0.009279
sge_slice,period_ns,1
sge_slice,power_mw,30.796
sge_slice,setup_slack_ns,0.004869
sge_slice,synth_cells,11860
sge_slice,timed_endpoints,9915
sge_slice,wire_length_um,122762
sge_top,bench_cycles,4760
sge_top,bench_peak_from_ns,1654
sge_top,bench_peak_to_ns,4214
sge_top,bench_rwrite_pct,100
sge_top,bench_stream_bf16t_pct,100
sge_top,bench_stream_fp32t_pct,100
sge_top,bench_stream_fp8t_pct,50
sge_top,bench_stream_plain_pct,99.69
sge_top,cell_area_um2,10097.8
sge_top,core_area_um2,68322.5
sge_top,die_area_um2,68721.7
sge_top,excepted_endpoints,3066
sge_top,exceptions,17
sge_top,hold_slack_ns,0.001595
sge_top,max_delays_ns,11
sge_top,period_ns,1
sge_top,power_mw,182.04
sge_top,setup_slack_ns,0.011026
sge_top,synth_cells,43629
sge_top,timed_endpoints,84903
sge_top,wire_length_um,874293
