name,figure,value
tgen_engine,bench_engine_read_cycles,14
tgen_engine,bench_engine_write_cycles,14
tgen_engine,bench_event_log_read_cycles,12
tgen_engine,bench_event_log_word_read_cycles,8
tgen_engine,bench_link_gbps,256
tgen_engine,bench_register_read_cycles,8
tgen_engine,bench_register_write_cycles,10
tgen_engine,bench_replay_latency_cycles,5
tgen_engine,bench_script_read_cycles,14
tgen_engine,bench_script_write_cycles,14
tgen_engine,bench_sequencer_read_cycles,8
tgen_engine,bench_sequencer_write_cycles,8
tgen_engine,bench_single_flit_bursts_gbps,186.182
tgen_engine,bench_statistics_read_cycles,10
tgen_engine,bench_statistics_write_cycles,10
tgen_engine,bench_template_data_read_cycles,14
tgen_engine,bench_template_read_cycles,16
tgen_engine,bench_template_write_cycles,14
tgen_engine,bench_unmapped_cycles,6
tgen_engine,cell_area_um2,4463.81
tgen_engine,core_area_um2,15199.6
tgen_engine,die_area_um2,15755.1
tgen_engine,excepted_endpoints,0
tgen_engine,exceptions,2
tgen_engine,hold_slack_ns,0.004587
tgen_engine,period_ns,1
tgen_engine,power_mw,46.2986
tgen_engine,setup_slack_ns,0.004625
tgen_engine,synth_cells,24618
tgen_engine,timed_endpoints,22970
tgen_engine,wire_length_um,216055
tgen_top,bench_engine_read_cycles,14
tgen_top,bench_engine_write_cycles,14
tgen_top,bench_event_log_read_cycles,12
tgen_top,bench_event_log_word_read_cycles,8
tgen_top,bench_link_gbps,256
tgen_top,bench_register_read_cycles,8
tgen_top,bench_register_write_cycles,10
tgen_top,bench_replay_latency_cycles,5
tgen_top,bench_script_read_cycles,14
tgen_top,bench_script_write_cycles,14
tgen_top,bench_sequencer_read_cycles,8
tgen_top,bench_sequencer_write_cycles,8
tgen_top,bench_single_flit_bursts_gbps,186.182
tgen_top,bench_statistics_read_cycles,10
tgen_top,bench_statistics_write_cycles,10
tgen_top,bench_template_data_read_cycles,14
tgen_top,bench_template_read_cycles,16
tgen_top,bench_template_write_cycles,14
tgen_top,bench_unmapped_cycles,6
tgen_top,cell_area_um2,4966.44
tgen_top,core_area_um2,99941.1
tgen_top,die_area_um2,101317
tgen_top,excepted_endpoints,8
tgen_top,exceptions,8
tgen_top,hold_slack_ns,0.003177
tgen_top,max_delays_ns,1
tgen_top,period_ns,1
tgen_top,power_mw,225.479
tgen_top,setup_slack_ns,0.043822
tgen_top,synth_cells,23698
tgen_top,timed_endpoints,23062
tgen_top,wire_length_um,539300
