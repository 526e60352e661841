name,figure,value
tateyama_emu,bench_frame_latency_cycles,125497
tateyama_emu,cell_area_um2,20557.6
tateyama_emu,core_area_um2,88967.6
tateyama_emu,die_area_um2,92151.9
tateyama_emu,excepted_endpoints,2152
tateyama_emu,exceptions,10
tateyama_emu,hold_slack_ns,0.001872
tateyama_emu,max_delays_ns,10.709
tateyama_emu,period_ns,0.709
tateyama_emu,power_mw,132.52
tateyama_emu,setup_slack_ns,0.014159
tateyama_emu,synth_cells,122100
tateyama_emu,timed_endpoints,95330
tateyama_emu,wire_length_um,1.24367e+06
tateyama_emu_1500,bench_frame_latency_cycles,125497
tateyama_emu_1500,cell_area_um2,20682.4
tateyama_emu_1500,core_area_um2,88967.6
tateyama_emu_1500,die_area_um2,92151.9
tateyama_emu_1500,excepted_endpoints,2160
tateyama_emu_1500,exceptions,10
tateyama_emu_1500,hold_slack_ns,0.003623
tateyama_emu_1500,max_delays_ns,10.667
tateyama_emu_1500,period_ns,0.667
tateyama_emu_1500,power_mw,141.148
tateyama_emu_1500,setup_slack_ns,0.006866
tateyama_emu_1500,synth_cells,122126
tateyama_emu_1500,timed_endpoints,95358
tateyama_emu_1500,wire_length_um,1.2586e+06
tateyama_emu_eco,bench_frame_latency_cycles,125497
tateyama_emu_eco,cell_area_um2,20557.6
tateyama_emu_eco,core_area_um2,88967.6
tateyama_emu_eco,die_area_um2,92151.9
tateyama_emu_eco,excepted_endpoints,2160
tateyama_emu_eco,exceptions,10
tateyama_emu_eco,hold_slack_ns,0.001928
tateyama_emu_eco,max_delays_ns,10.709
tateyama_emu_eco,period_ns,0.709
tateyama_emu_eco,power_mw,132.526
tateyama_emu_eco,setup_slack_ns,0.014159
tateyama_emu_eco,synth_cells,122134
tateyama_emu_eco,timed_endpoints,95334
tateyama_emu_eco,wire_length_um,1.24534e+06
tateyama_emu_square,bench_frame_latency_cycles,125497
tateyama_emu_square,cell_area_um2,20529.6
tateyama_emu_square,core_area_um2,88850.5
tateyama_emu_square,die_area_um2,92100.1
tateyama_emu_square,die_side_difference_um,0
tateyama_emu_square,excepted_endpoints,2160
tateyama_emu_square,exceptions,10
tateyama_emu_square,hold_slack_ns,0.004466
tateyama_emu_square,max_delays_ns,10.667
tateyama_emu_square,period_ns,0.667
tateyama_emu_square,power_mw,142.053
tateyama_emu_square,setup_slack_ns,0.012153
tateyama_emu_square,synth_cells,122126
tateyama_emu_square,timed_endpoints,95366
tateyama_emu_square,wire_length_um,1.28229e+06
tateyama_emu_square_crc,bench_frame_latency_cycles,125497
tateyama_emu_square_crc,cell_area_um2,20840.1
tateyama_emu_square_crc,core_area_um2,88850.5
tateyama_emu_square_crc,die_area_um2,92100.1
tateyama_emu_square_crc,die_side_difference_um,0
tateyama_emu_square_crc,excepted_endpoints,2424
tateyama_emu_square_crc,exceptions,10
tateyama_emu_square_crc,hold_slack_ns,0.004318
tateyama_emu_square_crc,max_delays_ns,10.667
tateyama_emu_square_crc,period_ns,0.667
tateyama_emu_square_crc,power_mw,142.9
tateyama_emu_square_crc,setup_slack_ns,0.012356
tateyama_emu_square_crc,synth_cells,123981
tateyama_emu_square_crc,timed_endpoints,96726
tateyama_emu_square_crc,wire_length_um,1.32498e+06
