name,figure,value
tep_lane,bench_frames_per_cycle,1
tep_lane,bench_latency_cycles,15
tep_lane,bench_passthrough_cycles,2
tep_lane,cell_area_um2,282749
tep_lane,core_area_um2,740810
tep_lane,die_area_um2,779392
tep_lane,excepted_endpoints,0
tep_lane,exceptions,1
tep_lane,hold_slack_ns,0.044381
tep_lane,period_ns,7.2727
tep_lane,power_mw,23.5296
tep_lane,setup_slack_ns,0.176075
tep_lane,synth_cells,16537
tep_lane,timed_endpoints,10169
tep_lane,wire_length_um,733273
tep_top,bench_frames_per_cycle,1
tep_top,bench_latency_cycles,15
tep_top,bench_passthrough_cycles,2
tep_top,cell_area_um2,295132
tep_top,core_area_um2,6.73995e+06
tep_top,die_area_um2,6.86085e+06
tep_top,excepted_endpoints,1040
tep_top,exceptions,12
tep_top,hold_slack_ns,0.073016
tep_top,max_delays_ns,64.5427
tep_top,period_ns,7.2727
tep_top,power_mw,121.966
tep_top,setup_slack_ns,0.150379
tep_top,synth_cells,8203
tep_top,timed_endpoints,14586
tep_top,wire_length_um,2.35629e+06
