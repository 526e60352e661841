name,figure,value
tateyama_emu,bench_frame_latency_cycles,125497
tateyama_emu,cell_area_um2,20361.6
tateyama_emu,core_area_um2,88967.6
tateyama_emu,die_area_um2,92151.9
tateyama_emu,excepted_endpoints,2152
tateyama_emu,exceptions,10
tateyama_emu,hold_slack_ns,0.004299
tateyama_emu,max_delays_ns,10.709
tateyama_emu,period_ns,0.709
tateyama_emu,power_mw,133.275
tateyama_emu,setup_slack_ns,0.013308
tateyama_emu,synth_cells,122100
tateyama_emu,timed_endpoints,95090
tateyama_emu,wire_length_um,1.23469e+06
