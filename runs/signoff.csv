name,figure,value
ime,bench_cycles_per_line,12.71
ime,bench_pad_latency_cycles,30
ime,cell_area_um2,8058.03
ime,core_area_um2,70384.3
ime,die_area_um2,72832.8
ime,excepted_endpoints,0
ime,exceptions,1
ime,hold_slack_ns,0.010216
ime,period_ns,0.8888
ime,power_mw,101.03
ime,setup_slack_ns,0.046741
ime,synth_cells,34261
ime,timed_endpoints,57500
ime,wire_length_um,1.20388e+06
ime_lane,bench_cycles_per_line,12.71
ime_lane,bench_pad_latency_cycles,30
ime_lane,cell_area_um2,2884.81
ime_lane,core_area_um2,4632.94
ime_lane,die_area_um2,6511.72
ime_lane,excepted_endpoints,0
ime_lane,exceptions,1
ime_lane,hold_slack_ns,0.004434
ime_lane,period_ns,0.8888
ime_lane,power_mw,10.0314
ime_lane,setup_slack_ns,0.012066
ime_lane,synth_cells,17016
ime_lane,timed_endpoints,13046
ime_lane,wire_length_um,110300
