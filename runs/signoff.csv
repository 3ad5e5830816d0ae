name,figure,value
lonavala_niu,bench_ack_wait_max,24
lonavala_niu,bench_idle_control_flits,0
lonavala_niu,bench_idle_end_ns,35295.1
lonavala_niu,bench_idle_start_ns,5295.1
lonavala_niu,bench_in_flits_per_cycle,0.853
lonavala_niu,bench_mixed_read_beats_per_host_cycle,0.852
lonavala_niu,bench_mixed_write_beats_per_host_cycle,0.833
lonavala_niu,bench_nack_to_replay_cycles,6
lonavala_niu,bench_out_flits_per_cycle,0.842
lonavala_niu,bench_replay_latency_max,7
lonavala_niu,bench_unacknowledged_max,495
lonavala_niu,bench_workload_end_ns,67143.1
lonavala_niu,bench_workload_start_ns,25071.1
lonavala_niu,bench_write16_cycles,17
lonavala_niu,bench_write16_strobe_cycles,19
lonavala_niu,bench_write_beats_per_host_cycle,0.966
lonavala_niu,cell_area_um2,567343
lonavala_niu,core_area_um2,5.1815e+06
lonavala_niu,die_area_um2,5.33355e+06
lonavala_niu,excepted_endpoints,292160
lonavala_niu,exceptions,34
lonavala_niu,hold_slack_ns,0.101203
lonavala_niu,max_delays_ns,12
lonavala_niu,period_ns,12
lonavala_niu,power_mw,123.75
lonavala_niu,setup_slack_ns,1.75854
lonavala_niu,synth_cells,37735
lonavala_niu,timed_endpoints,92697
lonavala_niu,wire_length_um,2.71096e+06
lonavala_niu_100,bench_ack_wait_max,24
lonavala_niu_100,bench_idle_control_flits,0
lonavala_niu_100,bench_idle_end_ns,29433.1
lonavala_niu_100,bench_idle_start_ns,4433.1
lonavala_niu_100,bench_in_flits_per_cycle,0.802
lonavala_niu_100,bench_mixed_read_beats_per_host_cycle,0.941
lonavala_niu_100,bench_mixed_write_beats_per_host_cycle,0.954
lonavala_niu_100,bench_nack_to_replay_cycles,6
lonavala_niu_100,bench_out_flits_per_cycle,0.802
lonavala_niu_100,bench_replay_latency_max,7
lonavala_niu_100,bench_unacknowledged_max,495
lonavala_niu_100,bench_workload_end_ns,60533.1
lonavala_niu_100,bench_workload_start_ns,24333.1
lonavala_niu_100,bench_write16_cycles,17
lonavala_niu_100,bench_write16_strobe_cycles,19
lonavala_niu_100,bench_write_beats_per_host_cycle,0.989
lonavala_niu_100,cell_area_um2,573623
lonavala_niu_100,core_area_um2,5.1815e+06
lonavala_niu_100,die_area_um2,5.33355e+06
lonavala_niu_100,excepted_endpoints,292201
lonavala_niu_100,exceptions,34
lonavala_niu_100,hold_slack_ns,0.114416
lonavala_niu_100,max_delays_ns,10
lonavala_niu_100,period_ns,10
lonavala_niu_100,power_mw,144.237
lonavala_niu_100,setup_slack_ns,0.612672
lonavala_niu_100,synth_cells,38285
lonavala_niu_100,timed_endpoints,92705
lonavala_niu_100,wire_length_um,2.76101e+06
lonavala_niu_compact,bench_ack_wait_max,24
lonavala_niu_compact,bench_idle_control_flits,0
lonavala_niu_compact,bench_idle_end_ns,35295.1
lonavala_niu_compact,bench_idle_start_ns,5295.1
lonavala_niu_compact,bench_in_flits_per_cycle,0.853
lonavala_niu_compact,bench_mixed_read_beats_per_host_cycle,0.852
lonavala_niu_compact,bench_mixed_write_beats_per_host_cycle,0.833
lonavala_niu_compact,bench_nack_to_replay_cycles,6
lonavala_niu_compact,bench_out_flits_per_cycle,0.842
lonavala_niu_compact,bench_replay_latency_max,7
lonavala_niu_compact,bench_unacknowledged_max,495
lonavala_niu_compact,bench_workload_end_ns,67143.1
lonavala_niu_compact,bench_workload_start_ns,25071.1
lonavala_niu_compact,bench_write16_cycles,17
lonavala_niu_compact,bench_write16_strobe_cycles,19
lonavala_niu_compact,bench_write_beats_per_host_cycle,0.966
lonavala_niu_compact,cell_area_um2,587570
lonavala_niu_compact,core_area_um2,3.30257e+06
lonavala_niu_compact,die_area_um2,3.37844e+06
lonavala_niu_compact,excepted_endpoints,292301
lonavala_niu_compact,exceptions,34
lonavala_niu_compact,hold_slack_ns,0.088311
lonavala_niu_compact,max_delays_ns,12
lonavala_niu_compact,period_ns,12
lonavala_niu_compact,power_mw,129.432
lonavala_niu_compact,setup_slack_ns,0.824032
lonavala_niu_compact,synth_cells,37549
lonavala_niu_compact,timed_endpoints,92755
lonavala_niu_compact,wire_length_um,3.32091e+06
lonavala_niu_eco,bench_ack_wait_max,24
lonavala_niu_eco,bench_idle_control_flits,0
lonavala_niu_eco,bench_idle_end_ns,35295.1
lonavala_niu_eco,bench_idle_start_ns,5295.1
lonavala_niu_eco,bench_in_flits_per_cycle,0.853
lonavala_niu_eco,bench_mixed_read_beats_per_host_cycle,0.852
lonavala_niu_eco,bench_mixed_write_beats_per_host_cycle,0.833
lonavala_niu_eco,bench_nack_to_replay_cycles,6
lonavala_niu_eco,bench_out_flits_per_cycle,0.842
lonavala_niu_eco,bench_replay_latency_max,7
lonavala_niu_eco,bench_unacknowledged_max,495
lonavala_niu_eco,bench_workload_end_ns,67143.1
lonavala_niu_eco,bench_workload_start_ns,25071.1
lonavala_niu_eco,bench_write16_cycles,17
lonavala_niu_eco,bench_write16_strobe_cycles,19
lonavala_niu_eco,bench_write_beats_per_host_cycle,0.966
lonavala_niu_eco,cell_area_um2,570528
lonavala_niu_eco,core_area_um2,5.1815e+06
lonavala_niu_eco,die_area_um2,5.33355e+06
lonavala_niu_eco,excepted_endpoints,292205
lonavala_niu_eco,exceptions,34
lonavala_niu_eco,hold_slack_ns,0.114414
lonavala_niu_eco,max_delays_ns,12
lonavala_niu_eco,period_ns,12
lonavala_niu_eco,power_mw,123.877
lonavala_niu_eco,setup_slack_ns,1.40209
lonavala_niu_eco,synth_cells,39494
lonavala_niu_eco,timed_endpoints,92707
lonavala_niu_eco,wire_length_um,2.77078e+06
lonavala_niu_metal,bench_ack_wait_max,24
lonavala_niu_metal,bench_idle_control_flits,0
lonavala_niu_metal,bench_idle_end_ns,35295.1
lonavala_niu_metal,bench_idle_start_ns,5295.1
lonavala_niu_metal,bench_in_flits_per_cycle,0.853
lonavala_niu_metal,bench_mixed_read_beats_per_host_cycle,0.852
lonavala_niu_metal,bench_mixed_write_beats_per_host_cycle,0.833
lonavala_niu_metal,bench_nack_to_replay_cycles,6
lonavala_niu_metal,bench_out_flits_per_cycle,0.842
lonavala_niu_metal,bench_replay_latency_max,7
lonavala_niu_metal,bench_unacknowledged_max,495
lonavala_niu_metal,bench_workload_end_ns,67143.1
lonavala_niu_metal,bench_workload_start_ns,25071.1
lonavala_niu_metal,bench_write16_cycles,17
lonavala_niu_metal,bench_write16_strobe_cycles,19
lonavala_niu_metal,bench_write_beats_per_host_cycle,0.966
lonavala_niu_metal,cell_area_um2,577792
lonavala_niu_metal,core_area_um2,5.1815e+06
lonavala_niu_metal,die_area_um2,5.33355e+06
lonavala_niu_metal,excepted_endpoints,292205
lonavala_niu_metal,exceptions,34
lonavala_niu_metal,hold_slack_ns,0.114413
lonavala_niu_metal,max_delays_ns,12
lonavala_niu_metal,period_ns,12
lonavala_niu_metal,power_mw,123.953
lonavala_niu_metal,setup_slack_ns,0.887149
lonavala_niu_metal,synth_cells,37779
lonavala_niu_metal,timed_endpoints,92707
lonavala_niu_metal,wire_length_um,2.79072e+06
lonavala_niu_readout,bench_ack_wait_max,24
lonavala_niu_readout,bench_drained_read_gaps,0
lonavala_niu_readout,bench_idle_control_flits,0
lonavala_niu_readout,bench_idle_end_ns,35295.1
lonavala_niu_readout,bench_idle_start_ns,5295.1
lonavala_niu_readout,bench_in_flits_per_cycle,0.855
lonavala_niu_readout,bench_mixed_read_beats_per_host_cycle,0.851
lonavala_niu_readout,bench_mixed_write_beats_per_host_cycle,0.834
lonavala_niu_readout,bench_nack_to_replay_cycles,6
lonavala_niu_readout,bench_out_flits_per_cycle,0.844
lonavala_niu_readout,bench_read_beats_per_host_cycle,0.988
lonavala_niu_readout,bench_replay_latency_max,7
lonavala_niu_readout,bench_unacknowledged_max,495
lonavala_niu_readout,bench_workload_end_ns,67083.1
lonavala_niu_readout,bench_workload_start_ns,24987.1
lonavala_niu_readout,bench_write16_cycles,17
lonavala_niu_readout,bench_write16_strobe_cycles,19
lonavala_niu_readout,bench_write_beats_per_host_cycle,0.966
lonavala_niu_readout,cell_area_um2,596171
lonavala_niu_readout,core_area_um2,5.1815e+06
lonavala_niu_readout,die_area_um2,5.33355e+06
lonavala_niu_readout,excepted_endpoints,297281
lonavala_niu_readout,exceptions,34
lonavala_niu_readout,hold_slack_ns,0.109024
lonavala_niu_readout,max_delays_ns,12
lonavala_niu_readout,period_ns,12
lonavala_niu_readout,power_mw,125.53
lonavala_niu_readout,setup_slack_ns,1.07881
lonavala_niu_readout,synth_cells,40135
lonavala_niu_readout,timed_endpoints,94599
lonavala_niu_readout,wire_length_um,2.86159e+06
lonavala_niu_responses,bench_ack_wait_max,24
lonavala_niu_responses,bench_drained_read_gaps,0
lonavala_niu_responses,bench_drained_write_gaps,0
lonavala_niu_responses,bench_idle_control_flits,0
lonavala_niu_responses,bench_idle_end_ns,35295.1
lonavala_niu_responses,bench_idle_start_ns,5295.1
lonavala_niu_responses,bench_in_flits_per_cycle,0.855
lonavala_niu_responses,bench_mixed_read_beats_per_host_cycle,0.851
lonavala_niu_responses,bench_mixed_write_beats_per_host_cycle,0.834
lonavala_niu_responses,bench_nack_to_replay_cycles,6
lonavala_niu_responses,bench_one_id_read_beats_per_host_cycle,0.986
lonavala_niu_responses,bench_out_flits_per_cycle,0.844
lonavala_niu_responses,bench_read_beats_per_host_cycle,0.988
lonavala_niu_responses,bench_replay_latency_max,7
lonavala_niu_responses,bench_single_write_b_idle_waiting,0
lonavala_niu_responses,bench_single_write_per_host_cycle,0.394
lonavala_niu_responses,bench_unacknowledged_max,495
lonavala_niu_responses,bench_workload_end_ns,67083.1
lonavala_niu_responses,bench_workload_start_ns,24987.1
lonavala_niu_responses,bench_write16_cycles,17
lonavala_niu_responses,bench_write16_strobe_cycles,19
lonavala_niu_responses,bench_write_beats_per_host_cycle,0.966
lonavala_niu_responses,cell_area_um2,602203
lonavala_niu_responses,core_area_um2,5.1815e+06
lonavala_niu_responses,die_area_um2,5.33355e+06
lonavala_niu_responses,excepted_endpoints,297277
lonavala_niu_responses,exceptions,34
lonavala_niu_responses,hold_slack_ns,0.109211
lonavala_niu_responses,max_delays_ns,12
lonavala_niu_responses,period_ns,12
lonavala_niu_responses,power_mw,125.104
lonavala_niu_responses,setup_slack_ns,1.87101
lonavala_niu_responses,synth_cells,40011
lonavala_niu_responses,timed_endpoints,94597
lonavala_niu_responses,wire_length_um,2.87079e+06
lonavala_niu_spares,bench_ack_wait_max,24
lonavala_niu_spares,bench_idle_control_flits,0
lonavala_niu_spares,bench_idle_end_ns,35295.1
lonavala_niu_spares,bench_idle_start_ns,5295.1
lonavala_niu_spares,bench_in_flits_per_cycle,0.853
lonavala_niu_spares,bench_mixed_read_beats_per_host_cycle,0.852
lonavala_niu_spares,bench_mixed_write_beats_per_host_cycle,0.833
lonavala_niu_spares,bench_nack_to_replay_cycles,6
lonavala_niu_spares,bench_out_flits_per_cycle,0.842
lonavala_niu_spares,bench_replay_latency_max,7
lonavala_niu_spares,bench_unacknowledged_max,495
lonavala_niu_spares,bench_workload_end_ns,67143.1
lonavala_niu_spares,bench_workload_start_ns,25071.1
lonavala_niu_spares,bench_write16_cycles,17
lonavala_niu_spares,bench_write16_strobe_cycles,19
lonavala_niu_spares,bench_write_beats_per_host_cycle,0.966
lonavala_niu_spares,cell_area_um2,577792
lonavala_niu_spares,core_area_um2,5.1815e+06
lonavala_niu_spares,die_area_um2,5.33355e+06
lonavala_niu_spares,excepted_endpoints,292205
lonavala_niu_spares,exceptions,34
lonavala_niu_spares,hold_slack_ns,0.114413
lonavala_niu_spares,max_delays_ns,12
lonavala_niu_spares,period_ns,12
lonavala_niu_spares,power_mw,123.945
lonavala_niu_spares,setup_slack_ns,0.887149
lonavala_niu_spares,synth_cells,37549
lonavala_niu_spares,timed_endpoints,92707
lonavala_niu_spares,wire_length_um,2.78729e+06
lonavala_niu_window,bench_ack_wait_max,24
lonavala_niu_window,bench_idle_control_flits,0
lonavala_niu_window,bench_idle_end_ns,35295.1
lonavala_niu_window,bench_idle_start_ns,5295.1
lonavala_niu_window,bench_in_flits_per_cycle,0.853
lonavala_niu_window,bench_mixed_read_beats_per_host_cycle,0.852
lonavala_niu_window,bench_mixed_write_beats_per_host_cycle,0.833
lonavala_niu_window,bench_nack_to_replay_cycles,6
lonavala_niu_window,bench_out_flits_per_cycle,0.842
lonavala_niu_window,bench_replay_latency_max,7
lonavala_niu_window,bench_unacknowledged_max,495
lonavala_niu_window,bench_workload_end_ns,67143.1
lonavala_niu_window,bench_workload_start_ns,25071.1
lonavala_niu_window,bench_write16_cycles,17
lonavala_niu_window,bench_write16_strobe_cycles,19
lonavala_niu_window,bench_write_beats_per_host_cycle,0.966
lonavala_niu_window,cell_area_um2,570662
lonavala_niu_window,core_area_um2,5.1815e+06
lonavala_niu_window,die_area_um2,5.33355e+06
lonavala_niu_window,excepted_endpoints,292205
lonavala_niu_window,exceptions,34
lonavala_niu_window,hold_slack_ns,0.114414
lonavala_niu_window,max_delays_ns,12
lonavala_niu_window,period_ns,12
lonavala_niu_window,power_mw,123.937
lonavala_niu_window,setup_slack_ns,0.887097
lonavala_niu_window,synth_cells,37549
lonavala_niu_window,timed_endpoints,92707
lonavala_niu_window,wire_length_um,2.78319e+06
