name,figure,value
ncb_port,bench_credit_latency_full_ns,15.25
ncb_port,bench_credit_latency_half_ns,27.25
ncb_port,bench_half_payload_gbps,48
ncb_port,bench_payload_gbps,96
ncb_port,bench_replay_latency_full_ns,28
ncb_port,bench_replay_latency_half_ns,52
ncb_port,bench_three_vc_payload_gbps,94.933
ncb_port,cell_area_um2,5579.28
ncb_port,core_area_um2,8465.79
ncb_port,die_area_um2,8900.04
ncb_port,excepted_endpoints,4448
ncb_port,exceptions,63
ncb_port,hold_slack_ns,0.004496
ncb_port,max_delays_ns,8
ncb_port,period_ns,1
ncb_port,power_mw,11.7046
ncb_port,setup_slack_ns,0.011581
ncb_port,synth_cells,28219
ncb_port,timed_endpoints,44107
ncb_port,wire_length_um,208585
