name,figure,value
map_detector,bench_power_from_ns,363.6
map_detector,bench_power_to_ns,2839
map_detector,bench_segment_latency_cycles,510
map_detector,bench_useful_symbols_per_cycle,28
map_detector,cell_area_um2,16766.5
map_detector,core_area_um2,70585.9
map_detector,die_area_um2,72900
map_detector,excepted_endpoints,197
map_detector,exceptions,27
map_detector,hold_slack_ns,0.007088
map_detector,max_delays_ns,9.889
map_detector,period_ns,0.889
map_detector,power_mw,156.866
map_detector,setup_slack_ns,0.028002
map_detector,synth_cells,114570
map_detector,timed_endpoints,67672
map_detector,wire_length_um,756303
map_detector_eco1,bench_power_from_ns,355.6
map_detector_eco1,bench_power_to_ns,2831
map_detector_eco1,bench_segment_latency_cycles,510
map_detector_eco1,bench_useful_symbols_per_cycle,28
map_detector_eco1,cell_area_um2,16792.6
map_detector_eco1,core_area_um2,70585.9
map_detector_eco1,die_area_um2,72900
map_detector_eco1,excepted_endpoints,192
map_detector_eco1,exceptions,26
map_detector_eco1,hold_slack_ns,0.007088
map_detector_eco1,max_delays_ns,9.889
map_detector_eco1,period_ns,0.889
map_detector_eco1,power_mw,156.934
map_detector_eco1,setup_slack_ns,0.027673
map_detector_eco1,synth_cells,113418
map_detector_eco1,timed_endpoints,67668
map_detector_eco1,wire_length_um,755683
