name,figure,value
lane,bench_dac_samples_per_cycle,4
lane,bench_latency_q_cycles,12
lane,bench_stall_cycles,0
lane,cell_area_um2,4946.5
lane,core_area_um2,8812.44
lane,die_area_um2,9055.93
lane,excepted_endpoints,1438
lane,exceptions,7
lane,hold_slack_ns,0.009019
lane,multicycles,4
lane,period_ns,1.7778
lane,power_mw,3.3034
lane,setup_slack_ns,0.27109
lane,synth_cells,40911
lane,timed_endpoints,6822
lane,wire_length_um,202894
stacker,bench_dac_samples_per_cycle,4
stacker,bench_latency_q_cycles,12
stacker,bench_stall_cycles,0
stacker,cell_area_um2,9533.41
stacker,core_area_um2,114084
stacker,die_area_um2,119736
stacker,excepted_endpoints,264
stacker,exceptions,14
stacker,hold_slack_ns,0.005175
stacker,max_delays_ns,3.5
stacker,period_ns,0.8889
stacker,power_mw,79.031
stacker,setup_slack_ns,0.016698
stacker,synth_cells,74260
stacker,timed_endpoints,24165
stacker,wire_length_um,758793
