name,figure,value
sterna_vsr,bench_empty_window_cycles,65
sterna_vsr,bench_pixel_steps,225071
sterna_vsr,bench_stream_cycles,4096
sterna_vsr,bench_stream_overlap_cycles,4221
sterna_vsr,bench_tri_accept_cycles,56241
sterna_vsr,bench_window_cycles,56770
sterna_vsr,cell_area_um2,1.03017e+06
sterna_vsr,core_area_um2,7.51132e+06
sterna_vsr,die_area_um2,7.56275e+06
sterna_vsr,excepted_endpoints,0
sterna_vsr,exceptions,2
sterna_vsr,hold_slack_ns,0.051098
sterna_vsr,period_ns,8.333
sterna_vsr,power_mw,168.025
sterna_vsr,setup_slack_ns,0.110412
sterna_vsr,synth_cells,45869
sterna_vsr,timed_endpoints,33661
sterna_vsr,wire_length_um,5.29877e+06
vsr_lane,bench_empty_window_cycles,65
vsr_lane,bench_pixel_steps,225071
vsr_lane,bench_stream_cycles,4096
vsr_lane,bench_stream_overlap_cycles,4221
vsr_lane,bench_tri_accept_cycles,56241
vsr_lane,bench_window_cycles,56770
vsr_lane,cell_area_um2,409149
vsr_lane,core_area_um2,666538
vsr_lane,die_area_um2,680552
vsr_lane,excepted_endpoints,0
vsr_lane,exceptions,2
vsr_lane,hold_slack_ns,0.079736
vsr_lane,period_ns,8.333
vsr_lane,power_mw,21.703
vsr_lane,setup_slack_ns,0.050238
vsr_lane,synth_cells,22025
vsr_lane,timed_endpoints,12540
vsr_lane,wire_length_um,747062
