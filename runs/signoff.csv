name,figure,value
foyer_ftu,bench_pixels_per_cycle,3.8494
foyer_ftu,cell_area_um2,17363.8
foyer_ftu,core_area_um2,91224.3
foyer_ftu,die_area_um2,91224.3
foyer_ftu,excepted_endpoints,600
foyer_ftu,exceptions,20
foyer_ftu,hold_slack_ns,0.009424
foyer_ftu,max_delays_ns,14.709
foyer_ftu,period_ns,0.709
foyer_ftu,power_mw,286.341
foyer_ftu,setup_slack_ns,0.051992
foyer_ftu,synth_cells,91283
foyer_ftu,timed_endpoints,104839
foyer_ftu,wire_length_um,1.38961e+06
foyer_ftu_1500,bench_pixels_per_cycle,3.8494
foyer_ftu_1500,cell_area_um2,17363.8
foyer_ftu_1500,core_area_um2,91224.3
foyer_ftu_1500,die_area_um2,91224.3
foyer_ftu_1500,excepted_endpoints,600
foyer_ftu_1500,exceptions,20
foyer_ftu_1500,hold_slack_ns,0.009424
foyer_ftu_1500,max_delays_ns,14.667
foyer_ftu_1500,period_ns,0.667
foyer_ftu_1500,power_mw,304.05
foyer_ftu_1500,setup_slack_ns,0.011252
foyer_ftu_1500,synth_cells,91283
foyer_ftu_1500,timed_endpoints,104839
foyer_ftu_1500,wire_length_um,1.38961e+06
foyer_ftu_w256,bench_pixels_per_cycle,3.8494
foyer_ftu_w256,cell_area_um2,19953.5
foyer_ftu_w256,core_area_um2,91224.3
foyer_ftu_w256,die_area_um2,91224.3
foyer_ftu_w256,excepted_endpoints,592
foyer_ftu_w256,exceptions,20
foyer_ftu_w256,hold_slack_ns,0.010322
foyer_ftu_w256,max_delays_ns,14.709
foyer_ftu_w256,period_ns,0.709
foyer_ftu_w256,power_mw,241.357
foyer_ftu_w256,setup_slack_ns,0.036497
foyer_ftu_w256,synth_cells,104867
foyer_ftu_w256,timed_endpoints,116935
foyer_ftu_w256,wire_length_um,1.79734e+06
