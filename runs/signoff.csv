name,figure,value
ncb_port,bench_credit_latency_full_ns,15.25
ncb_port,bench_credit_latency_half_ns,24.75
ncb_port,bench_half_payload_gbps,48
ncb_port,bench_payload_gbps,96
ncb_port,bench_replay_latency_full_ns,28
ncb_port,bench_replay_latency_half_ns,48
ncb_port,bench_three_vc_payload_gbps,94.933
ncb_port,cell_area_um2,5532.13
ncb_port,core_area_um2,8473.2
ncb_port,die_area_um2,8907.56
ncb_port,excepted_endpoints,4448
ncb_port,exceptions,65
ncb_port,hold_slack_ns,0.005516
ncb_port,max_delays_ns,8
ncb_port,period_ns,1
ncb_port,power_mw,11.6742
ncb_port,setup_slack_ns,0.010195
ncb_port,synth_cells,28553
ncb_port,timed_endpoints,44127
ncb_port,wire_length_um,209461
