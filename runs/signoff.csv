name,figure,value
hdisp_slice-a,bench_cycles_per_vector,2
hdisp_slice-a,bench_cycles_per_vector_mixed,2
hdisp_slice-a,bench_cycles_per_vector_one_beat,2
hdisp_slice-a,bench_cycles_per_vector_two_beat,2
hdisp_slice-a,bench_latency_cycles,10
hdisp_slice-a,bench_recirc_cycles_per_vector,2
hdisp_slice-a,bench_recirc_shared_cycles_per_vector,4
hdisp_slice-a,cell_area_um2,4312.4
hdisp_slice-a,core_area_um2,11065.9
hdisp_slice-a,die_area_um2,11525.2
hdisp_slice-a,excepted_endpoints,1218
hdisp_slice-a,exceptions,5
hdisp_slice-a,hold_slack_ns,0.004989
hdisp_slice-a,max_delays_ns,4.943
hdisp_slice-a,period_ns,0.943
hdisp_slice-a,power_mw,87.2655
hdisp_slice-a,setup_slack_ns,0.00045
hdisp_slice-a,synth_cells,25364
hdisp_slice-a,timed_endpoints,24596
hdisp_slice-a,wire_length_um,254479
hdisp_slice-b,bench_cycles_per_vector,2
hdisp_slice-b,bench_cycles_per_vector_mixed,2
hdisp_slice-b,bench_cycles_per_vector_one_beat,2
hdisp_slice-b,bench_cycles_per_vector_two_beat,2
hdisp_slice-b,bench_latency_cycles,10
hdisp_slice-b,bench_recirc_cycles_per_vector,2
hdisp_slice-b,bench_recirc_shared_cycles_per_vector,4
hdisp_slice-b,cell_area_um2,4316.67
hdisp_slice-b,core_area_um2,11065.9
hdisp_slice-b,die_area_um2,11525.2
hdisp_slice-b,excepted_endpoints,1218
hdisp_slice-b,exceptions,5
hdisp_slice-b,hold_slack_ns,0.004804
hdisp_slice-b,max_delays_ns,4.943
hdisp_slice-b,period_ns,0.943
hdisp_slice-b,power_mw,87.2784
hdisp_slice-b,setup_slack_ns,0.00081
hdisp_slice-b,synth_cells,25368
hdisp_slice-b,timed_endpoints,24606
hdisp_slice-b,wire_length_um,255650
hdisp_top-a,bench_cycles_per_vector,2
hdisp_top-a,bench_cycles_per_vector_mixed,2
hdisp_top-a,bench_cycles_per_vector_one_beat,2
hdisp_top-a,bench_cycles_per_vector_two_beat,2
hdisp_top-a,bench_latency_cycles,10
hdisp_top-a,bench_recirc_cycles_per_vector,2
hdisp_top-a,bench_recirc_shared_cycles_per_vector,4
hdisp_top-a,cell_area_um2,10523.5
hdisp_top-a,core_area_um2,144696
hdisp_top-a,die_area_um2,146522
hdisp_top-a,excepted_endpoints,3560
hdisp_top-a,exceptions,13
hdisp_top-a,hold_slack_ns,-0.011113
hdisp_top-a,max_delays_ns,4.943
hdisp_top-a,period_ns,0.943
hdisp_top-a,power_mw,713.605
hdisp_top-a,setup_slack_ns,-0.058664
hdisp_top-a,synth_cells,33517
hdisp_top-a,timed_endpoints,76145
hdisp_top-a,wire_length_um,1.20274e+06
hdisp_top-b,bench_cycles_per_vector,2
hdisp_top-b,bench_cycles_per_vector_mixed,2
hdisp_top-b,bench_cycles_per_vector_one_beat,2
hdisp_top-b,bench_cycles_per_vector_two_beat,2
hdisp_top-b,bench_latency_cycles,10
hdisp_top-b,bench_recirc_cycles_per_vector,2
hdisp_top-b,bench_recirc_shared_cycles_per_vector,4
hdisp_top-b,cell_area_um2,10523.5
hdisp_top-b,core_area_um2,144696
hdisp_top-b,die_area_um2,146522
hdisp_top-b,excepted_endpoints,3560
hdisp_top-b,exceptions,13
hdisp_top-b,hold_slack_ns,-0.011113
hdisp_top-b,max_delays_ns,4.943
hdisp_top-b,period_ns,0.943
hdisp_top-b,power_mw,713.708
hdisp_top-b,setup_slack_ns,-0.058664
hdisp_top-b,synth_cells,33517
hdisp_top-b,timed_endpoints,76145
hdisp_top-b,wire_length_um,1.20274e+06
