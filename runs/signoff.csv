name,figure,value
ncb_port,bench_credit_latency_full_ns,15.25
ncb_port,bench_credit_latency_half_ns,24.75
ncb_port,bench_half_payload_gbps,48
ncb_port,bench_payload_gbps,96
ncb_port,bench_replay_latency_full_ns,28
ncb_port,bench_replay_latency_half_ns,48
ncb_port,bench_three_vc_payload_gbps,94.933
ncb_port,cell_area_um2,5475.83
ncb_port,core_area_um2,8473.2
ncb_port,die_area_um2,8907.56
ncb_port,excepted_endpoints,4448
ncb_port,exceptions,65
ncb_port,hold_slack_ns,0.011216
ncb_port,max_delays_ns,8
ncb_port,period_ns,1
ncb_port,power_mw,11.9808
ncb_port,setup_slack_ns,0.036344
ncb_port,synth_cells,28553
ncb_port,timed_endpoints,44127
ncb_port,wire_length_um,246743
ncb_top,bench_credit_latency_full_ns,15.25
ncb_top,bench_credit_latency_half_ns,24.75
ncb_top,bench_half_payload_gbps,48
ncb_top,bench_payload_gbps,96
ncb_top,bench_replay_latency_full_ns,28
ncb_top,bench_replay_latency_half_ns,48
ncb_top,bench_three_vc_payload_gbps,94.933
ncb_top,cell_area_um2,11910
ncb_top,core_area_um2,80691.9
ncb_top,die_area_um2,82278.4
ncb_top,excepted_endpoints,11912
ncb_top,exceptions,24
ncb_top,hold_slack_ns,-0.144095
ncb_top,max_delays_ns,22
ncb_top,period_ns,1
ncb_top,power_mw,199.626
ncb_top,setup_slack_ns,0.009148
ncb_top,synth_cells,43520
ncb_top,timed_endpoints,122261
ncb_top,wire_length_um,717458
