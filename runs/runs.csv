run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,eb98a57,finish,-8.4,-8.4,7.2,0,14,55264,first routed run (older RTL); core_clk insertion 430.6 ps at SS; 768 tracks over the adjusted capacity
001,eb98a57,eco,2.2,0.0,9.9,0,14,55264,first routed run after the ECO repair round
002,eb98a57,cts,0.0,0.0,8.1,,,,committed trunk and tree scripts on a fresh floorplan (91203 cells); ingress tap estimated at 552 ps
003,eb98a57,route,-62.4,-98.6,-6.7,0,,,spines and SLVT clock cells; stopped at the global-route setup gate after 2514 hold buffers; uncommitted back-end scripts
003,eb98a57,finish,-28.1,-81.5,-3.7,0,0,,003 routed by hand past the gate; core_clk 358.3 to 459.5 ps at SS (skew 101.2)
004,eb98a57,cts,-16.1,-179.5,0.9,,,,spines; balance on global routes to 430.6 ps; uncommitted back-end scripts
004,eb98a57,route,-19.2,-97.1,7.8,0,0,,global-route figures after repair; 310 tracks over the adjusted capacity
004,eb98a57,eco,16.1,0.0,10.3,0,0,57636,extracted trim to 357.4 ps (134 delay buffers out) and routed repair
004,eb98a57,finish,16.1,0.0,10.3,0,0,57636,core_clk 344.8 to 372.3 ps at SS (skew 27.5) and 206.6 to 241.5 ps at FF (skew 34.9)
004b,eb98a57,route,-58.4,-947.0,-72.7,0,,,hold repair left to the ECO alone; stopped at the global-route setup gate
006,2cbbdf4,cts,12.9,0.0,4.9,,,,flow of run 004 on committed RTL (91201 cells); balance on global routes to 441.3 ps
006,2cbbdf4,route,5.7,0.0,8.1,0,0,,global-route figures after repair; 217 tracks over the adjusted capacity
006,2cbbdf4,eco,21.4,0.0,9.3,0,0,57601,extracted trim to 353.6 ps (124 delay buffers out) and routed repair
006,2cbbdf4,finish,21.4,0.0,9.3,0,0,57601,core_clk 331.9 to 363.5 ps at SS (skew 31.6) and 204.6 to 238.7 ps at FF (skew 34.1); hand-off views written
