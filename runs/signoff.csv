name,figure,value
l7p_slice,bench_cycles,2513
l7p_slice,bench_design_lost_cycles,0
l7p_slice,bench_latency_cycles,10
l7p_slice,bench_lost_cycles,0
l7p_slice,bench_stream_cycles,1383
l7p_slice,bench_stream_words,807
l7p_slice,bench_virus_end_ns,2210.38
l7p_slice,bench_virus_start_ns,278.008
l7p_slice,cell_area_um2,19066.3
l7p_slice,core_area_um2,43801.5
l7p_slice,die_area_um2,45644.6
l7p_slice,excepted_endpoints,2796
l7p_slice,exceptions,15
l7p_slice,hold_slack_ns,0.004396
l7p_slice,max_delays_ns,10.9434
l7p_slice,period_ns,0.9434
l7p_slice,power_mw,110.056
l7p_slice,setup_slack_ns,-10.8835
l7p_slice,synth_cells,119108
l7p_slice,timed_endpoints,99400
l7p_slice,wire_length_um,1.68845e+06
