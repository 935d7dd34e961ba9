name,figure,value
glm_lane,bench_gpixel_per_s,0.25
glm_lane,bench_latency_cycles,1510
glm_lane,bench_peak_from_ns,12132
glm_lane,bench_peak_to_ns,98348
glm_lane,cell_area_um2,975367
glm_lane,core_area_um2,2.29947e+06
glm_lane,die_area_um2,2.32635e+06
glm_lane,excepted_endpoints,17596
glm_lane,exceptions,7
glm_lane,hold_slack_ns,0.096216
glm_lane,period_ns,8
glm_lane,power_mw,69.8155
glm_lane,setup_slack_ns,0.600538
glm_lane,synth_cells,35740
glm_lane,timed_endpoints,87158
glm_lane,wire_length_um,3.25612e+06
ninebark_glm,bench_bist_cycles,5242
ninebark_glm,bench_gpixel_per_s,1
ninebark_glm,bench_latency_cycles,1516
ninebark_glm,bench_peak_from_ns,14316
ninebark_glm,bench_peak_to_ns,100484
ninebark_glm,cell_area_um2,186992
ninebark_glm,core_area_um2,1.69099e+07
ninebark_glm,die_area_um2,1.7009e+07
ninebark_glm,excepted_endpoints,2082
ninebark_glm,exceptions,14
ninebark_glm,hold_slack_ns,0.099698
ninebark_glm,max_delays_ns,8
ninebark_glm,period_ns,8
ninebark_glm,power_mw,299.273
ninebark_glm,setup_slack_ns,1.93379
ninebark_glm,synth_cells,3622
ninebark_glm,timed_endpoints,19758
ninebark_glm,wire_length_um,1.53547e+06
