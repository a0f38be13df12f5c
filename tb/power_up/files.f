model/ncb_model_pkg.sv
tb/ncb_bench_pkg.sv
tb/ncb_noc_agent.sv
tb/ncb_lane_channel.sv
tb/power_up/ncb_power_up_tb.sv
