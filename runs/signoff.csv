name,figure,value
foyer_ftu,bench_pixels_per_cycle,3.8494
foyer_ftu,cell_area_um2,17301
foyer_ftu,core_area_um2,91224.3
foyer_ftu,die_area_um2,91224.3
foyer_ftu,excepted_endpoints,596
foyer_ftu,exceptions,20
foyer_ftu,hold_slack_ns,0.010227
foyer_ftu,max_delays_ns,14.709
foyer_ftu,period_ns,0.709
foyer_ftu,power_mw,285.172
foyer_ftu,setup_slack_ns,0.02669
foyer_ftu,synth_cells,91266
foyer_ftu,timed_endpoints,104807
foyer_ftu,wire_length_um,1.32264e+06
