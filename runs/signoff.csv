name,figure,value
ime,bench_cycles_per_line,12.74
ime,bench_pad_latency_cycles,29
ime,cell_area_um2,8027.38
ime,core_area_um2,63747.7
ime,die_area_um2,72832.8
ime,excepted_endpoints,0
ime,exceptions,1
ime,hold_slack_ns,0.006334
ime,period_ns,0.8888
ime,power_mw,101.962
ime,setup_slack_ns,0.051598
ime,synth_cells,34195
ime,timed_endpoints,57809
ime,wire_length_um,1.16597e+06
ime_lane,bench_cycles_per_line,12.74
ime_lane,bench_pad_latency_cycles,29
ime_lane,cell_area_um2,2944.3
ime_lane,core_area_um2,4632.94
ime_lane,die_area_um2,6511.72
ime_lane,excepted_endpoints,0
ime_lane,exceptions,1
ime_lane,hold_slack_ns,0.000427
ime_lane,period_ns,0.8888
ime_lane,power_mw,10.2761
ime_lane,setup_slack_ns,0.012753
ime_lane,synth_cells,16816
ime_lane,timed_endpoints,13097
ime_lane,wire_length_um,106354
