run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,9380f92,synth,,,,,,12841,trial synthesis: 75713 cells (51803 logic 23731 flops) at LANES = 4
002,9380f92,place,-216.5,-15599,,,,,first placement; lane output to east stitch over 350 um with no register
002b,22f6224,place,-181.7,-7561,,,,,stitch input register and per-lane controls; 221 endpoints failing
003,2cbbdf4,place,0.0,0.0,,,,16472,RTL pipelining and fan-out splits plus setup repair; worst endpoint +22.0 ps
004,eb98a57,finish,-8.4,-8.4,7.2,0,14,55264,first routed run (older RTL); core_clk insertion 430.6 ps at SS; 768 tracks over the adjusted capacity
004,eb98a57,eco,2.2,0.0,9.9,0,14,55264,first routed run after the ECO repair round
005,eb98a57,cts,0.0,0.0,8.1,,,,committed trunk and tree scripts on a fresh floorplan (91203 cells); ingress tap estimated at 552 ps
006,eb98a57,route,-62.4,-98.6,-6.7,0,,,spines and SLVT clock cells; stopped at the global-route setup gate after 2514 hold buffers; uncommitted back-end scripts
006,eb98a57,finish,-28.1,-81.5,-3.7,0,0,,006 routed by hand past the gate; core_clk 358.3 to 459.5 ps at SS (skew 101.2)
007,eb98a57,cts,-16.1,-179.5,0.9,,,,spines; balance on global routes to 430.6 ps; uncommitted back-end scripts
007,eb98a57,route,-19.2,-97.1,7.8,0,0,,global-route figures after repair; 310 tracks over the adjusted capacity
007,eb98a57,eco,16.1,0.0,10.3,0,0,57636,extracted trim to 357.4 ps (134 delay buffers out) and routed repair
007,eb98a57,finish,16.1,0.0,10.3,0,0,57636,core_clk 344.8 to 372.3 ps at SS (skew 27.5) and 206.6 to 241.5 ps at FF (skew 34.9)
007b,eb98a57,route,-58.4,-947.0,-72.7,0,,,hold repair left to the ECO alone; stopped at the global-route setup gate
009,2cbbdf4,cts,12.9,0.0,4.9,,,,flow of run 007 on committed RTL (91201 cells); balance on global routes to 441.3 ps
009,2cbbdf4,route,5.7,0.0,8.1,0,0,,global-route figures after repair; 217 tracks over the adjusted capacity
009,2cbbdf4,eco,21.4,0.0,9.3,0,0,57601,extracted trim to 353.6 ps (124 delay buffers out) and routed repair
009,2cbbdf4,finish,21.4,0.0,9.3,0,0,57601,core_clk 331.9 to 363.5 ps at SS (skew 31.6) and 204.6 to 238.7 ps at FF (skew 34.1); hand-off views written
010,b4990fe,cts,11.2,0.0,-4.3,,,,port buffers; every back-end session in both modes at SS TT FF; default-width trunk
010,b4990fe,route,2.7,0.0,-6.2,0,1,,global-route figures after repair; 209 tracks over the adjusted capacity
010,b4990fe,eco,0.5,0.0,10.3,0,0,,extracted trim to 392.8 ps
010,b4990fe,finish,-0.1,-0.1,10.3,0,0,,sign-off slack electrical clocks passed; clock report failed (420.3 ps at SS; skew 66.7 ps at FF)
011,72c02e3,cts,14.8,0.0,2.5,,,,second trim round and ECO margins (uncommitted scripts) on the RTL of 72c02e3
011,72c02e3,route,-20.2,-32.5,8.3,0,0,,global-route figures after repair; 132 tracks over the adjusted capacity
011,72c02e3,eco,7.7,0.0,12.0,0,0,57881,trims to 396.0 and 411.4 ps; 31 delay buffers in the second round
011,72c02e3,finish,7.7,0.0,12.0,0,0,57881,core_clk 389.6 to 413.6 ps at SS (skew 24.0) and 250.0 to 289.1 ps at FF (skew 39.1)
012,7042761,cts,1.3,0.0,8.1,,,,SLVT test clock mux and gates; balance on global routes to 400.6 ps
012,7042761,route,-12.5,-12.5,8.1,0,0,,global-route figures after repair; 127 tracks over the adjusted capacity
012,7042761,eco,4.9,0.0,12.0,0,0,57835,trims to 345.7 and 360.7 ps and routed repair
012,7042761,finish,4.9,0.0,12.0,0,0,57835,core_clk 334.1 to 364.3 ps at SS (skew 30.2) and 225.0 to 269.0 ps at FF (skew 44.0); RTL freeze
013,f146e2b,finish,4.9,0.0,12.0,0,0,57835,same database as run 012 rebuilt from synthesis; bumps fed along their pads; static drop VDD 1.92% VSS 1.79%
014,b6eaefc,eco,19.7,0.0,13.0,0,0,,input hold cells taken out after the trim and padded again (491 out 1121 in); sign-off setup SS +13.8 ps hold +10.8 ps
015,f146e2b,finish,4.9,0.0,12.0,0,0,57835,hold buffers of run 013 traced: 9359 (cts 8270 route 682 eco 407); 5486 on scan inputs; 1293 at macro inputs; 959 from input ports; no flow change
016,6324dcb,equivalence,,,,,,,next states of u_packer.term and u_packer.crc proved register by register on a cut (64 points; 2.0 s); the 42 random-only sign-off points now proved
017,fb7011a,signoff,,,,,,,bench mutants coverage only; 29 of 30 and 18 of 20 mutants caught as in run 013; survivors 4 92 103 argued in tb/README.rst
018,3a1f5ce,signoff,13.8,0.0,10.8,0,0,57462,release 1.0 from a clean checkout: make signoff then signoff run --release; SIGNOFF PASS 30 checks; DEF equal to run 014
019,2768cb3,analysis,,,,,,,release 1.0 baseline by kind: 9686 hold cells (640 um2) 24294 data buffers 1559 clock-tree cells; power outside macros 78.3 mW; chains with 2377 region changes
020,2768cb3,analysis,,,,,,,sign-off clock_skew_ns 82.7 ps is shift FF over all clocks (desc_clk and reg_clk 36 ps early); reg_addr 0.5 ps from a NOR2 shared with reg_write
021a,0b43c0b,eco,18.8,0.0,13.0,0,0,,chains by clock region (7 crossings) and every estimated hold cell out after the trim: 2751 hold cells 103504 cells 17346 um2; sign-off power 285.7 mW (77.0 outside macros)
021b,6e7fd31,eco,24.5,0.0,13.0,0,0,,A and SRAM taps 30 ps ahead: 2493 hold cells (181 before macros) 103579 cells 17484 um2
021c,6e7fd31,eco,24.5,0.0,13.0,0,0,,B and repair_timing -recover_power 100 after the ECO repair: no cell changed; not kept
021d,b141182,eco,20.8,0.0,13.0,0,0,,B and chains regrouped by leaf after the tree: 1271 hold cells 102005 cells 17263 um2; sign-off setup SS +26.5 ps hold FF +5.75 ps (ungated to ingress)
021e,b141182,eco,19.2,0.0,13.0,0,0,,D without the SRAM lead: 1533 hold cells (359 before macros) 17543 um2
021f,b141182,eco,19.0,0.0,20.0,0,0,,D with ECO hold margin 20 ps: repair laid 14463 hold cells; stopped
021g,5bbfed4,eco,19.0,0.0,13.0,0,0,,D with 15 ps hold uncertainty at the ingress and packer gates' flops in the ECO: 1846 hold cells 102588 cells 17301 um2
022,10ea11f,signoff,26.7,0.0,10.2,0,0,56626,release 1.1 from a clean checkout: build steps of make signoff then signoff run --release; SIGNOFF PASS 30 checks; 1846 hold cells 102588 cells; DEF equal to run 021 trial G
023a,fef17ce,eco,19.0,0.0,13.0,0,0,,frame-start ECO run 1: 34 cells; new cells legalized in windows of fill; four core_clk flops on one leaf; frozen stopped on a cell and a net of one name
023b,d2ae03c,eco,19.0,0.0,13.0,0,0,,ECO run 2: nets renamed; fill out and back; frozen 34 added 0 moved removed resized; ungated skew SS 14.3 -> 15.5 ps
023c,4daa8da,signoff,26.8,0.0,10.2,0,0,56632,ECO run 3: one new core_clk flop a leaf; clock report equal to release 1.1; record run of ten checks passed; 102622 cells 17306.5 um2 cell area
024,6c4bbff,signoff,26.8,0.0,10.2,0,0,56632,release 1.2 from a clean checkout: base digest checked then ECO then signoff run --release; SIGNOFF PASS 31 checks; frozen 34 added 0 moved removed resized
025a,e09d45d,signoff-timing,12.5,0.0,7.9,210,0,56943,first build at 667 ps from rtl/ with the frame-start change merged; sign-off slack and electrical at both grades; mission setup +53.3 ps; hold short of +10 on eye 0 inset macros and ends the repair left
025b,e09d45d,eco,11.5,0.0,9.3,210,0,,flow figures; inset macros join the 7 ps hold allowance; setup margin 18 -> 14 ps; 2045 hold cells
025c,e09d45d,eco,-38.2,-111.7,11.2,210,0,,flow figures; delay cells at ends the repair left; three port-fed ends broke setup by up to 31.8 ps
025d,0ccc087,finish,11.5,0.0,13.1,210,0,56946,flow figures; port-fed ends left to the repair; three ends mended; 2048 hold cells; SLVT 13.5%
026,13e05d0,signoff,7.6,0.0,9.98,210,0,56946,release 1.3 from a clean checkout: build steps at f0b2acd then signoff run --release at both grades; SIGNOFF PASS 30 checks each; mission setup +48.4 ps
027,3665d53,place,0.0,0.0,,54,,,wide-memory derivative placement: read registers dealt over channels 1-2 to 3-4; review global route 54 edges over the adjusted capacity (M6 reserve 10%) and none short of tracks
027a,(working tree),route,1.5,0.0,8.1,82,0,,derivative with the ingress gate in the west zone; tap balance target 452.1 ps; finish not run
027b,3665d53,finish,25.1,0.0,13.1,82,0,59127,derivative with the mission hold allowances and setup margin; ingress gate at its centroid and spine repeaters (target 360.6 ps); 2154 hold cells; sign-off slack +24.96 / +11.07 ps
027c,8b8732c,finish,23.5,0.0,10.1,71,0,59207,derivative with derived allowances (3.5 to 6.5 ps) and 12.5 ps setup margin; scan_clk straight to the muxes; 2583 hold cells; SLVT 12.9%
027d,8f9fbb6,finish,28.0,0.0,11.3,71,0,59189,derivative with a 5.0 ps allowance for the free-running flops; sign-off --record SIGNOFF PASS 29 checks; setup +28.5 ps hold +10.86 ps; rebuilt from scratch to the same DEF 9f92eb6d
029,d37039c,signoff,28.5,0.0,10.86,,0,59189,release 1.4 from a clean checkout: both configurations rebuilt to their digests; derivative signoff --release SIGNOFF PASS 30 checks; mission keeps release 1.3's sign-off
030a,acdbd6a,finish,14.4,0.0,13.0,277,0,56689,mission from the repaired RTL (inset discard; crossings keep held words through a core reset); flow at 667 ps; 2098 hold cells; rebuilt from the trunk at 2c7c95c to the same DEF 4c6ed229
030b,acdbd6a,eco,16.7,0.0,5.6,71,1,,derivative from the repaired RTL; one VIA56 cut-spacing violation on a lane 3 scan net at the south die edge kept through both detailed routes
030c,2c7c95c,finish,16.8,0.0,14.4,71,0,59408,derivative with the ECO stage's second route of violating nets; tree balance target 398.0 ps (lane 0 and 2 spine taps); 8715 hold cells; SLVT 10.6%
030d,d941815,signoff-record,52.0,0.0,9.42,,0,56689,mission record runs at both grades: setup +52.0 ps at 709 ps and +11.3 ps at 667 ps; hold +9.42 ps; power 286.3 / 304.1 mW
030e,08288ef,finish,16.7,0.0,14.1,71,0,59053,derivative with a 14.0 ps hold allowance for the reg_clk flops after the record run on 030c read +2.87 ps in shift into the status_request synchronizer; same tree; 2623 hold cells; SLVT 11.2%
031,f8e2a2d,signoff,36.5,0.0,9.01,,0,59053,release 1.5: signoff --release SIGNOFF PASS 30 checks for foyer_ftu (709 ps at d941815; setup +52.0 hold +9.42) foyer_ftu_1500 (667 ps at 5a89fe7; setup +11.3) and foyer_ftu_w256 (setup +36.5 hold +9.01)
032,0f1d3f8,simulation,,,,,,,frame start after a core reset: written values applied from 98.3 cycles (709 ps) and 102.4 (667 ps) against the limit of 129/132; reset values up to 108.6; documents changed only
033,f8e2a2d,finish,,,,,,,clean checkout of release 1.5: mission and derivative rebuilt at eight threads to the released DEF and GDS digests
034a,6f3f1b5,signoff-slack,51.6,0.0,9.47,,,56963,mission trial with an allowance for every clock group (settings in run 034 not committed): func FF hold +12.4 ps but shift FF +9.47 ps on the egress pin registers; 6784 hold cells against 2098; setup +10.9 ps at 667 ps; not adopted
034b,09f04b5,signoff-record,36.5,0.0,10.32,,0,59056,derivative with a 14.0 ps hold allowance for the desc_clk flops; acknowledge to its synchronizer +22.1 ps (was +9.05); 2666 hold cells; SLVT 11.1%
035,09f04b5,signoff,36.5,0.0,10.32,,0,59056,release 1.6: signoff --release SIGNOFF PASS 30 checks for foyer_ftu_w256 in 52 min; a clean checkout rebuilt the derivative to the same DEF and GDS digests; the mission keeps release 1.5
