name,figure,value
foyer_ftu,bench_pixels_per_cycle,3.8494
foyer_ftu,cell_area_um2,17306.5
foyer_ftu,core_area_um2,91224.3
foyer_ftu,die_area_um2,91224.3
foyer_ftu,excepted_endpoints,600
foyer_ftu,exceptions,20
foyer_ftu,hold_slack_ns,0.010227
foyer_ftu,max_delays_ns,14.709
foyer_ftu,period_ns,0.709
foyer_ftu,power_mw,285.182
foyer_ftu,setup_slack_ns,0.026799
foyer_ftu,synth_cells,91280
foyer_ftu,timed_endpoints,104843
foyer_ftu,wire_length_um,1.32338e+06
