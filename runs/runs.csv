run,date,commit,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,notes
profiler_routability,2026-12-23,30f6ef2,profiler,global place,,,,21444,,579222,routability mode; placer estimate 1628 on 69% of tiles; global route 3 rounds on the unbuffered netlist; lane abstract placed a3470b1
profiler_place_d50,2026-12-23,cde6957,profiler,detailed place and global route,-7.47,-1838.31,-1.40,8656,,672299,density 0.50 and Metal3 0.5; flow mode before repair; worst paths from test_mode and scan_en; setup round stopped at -4.72
profiler_place_d50_metal3,2026-12-23,cde6957,profiler,global route,-7.28,-1244.96,,1689,,672299,same placement with Metal3 at 0.3; global-route parasitics; flow mode
lane_place_repair,2026-12-23,c3df311,lane,detailed place with setup round,-0.01,-0.03,-0.44,,,456476,netlist identical to a3470b1; was -4.49 and -645.31 before the round; ideal clocks; not routed
ci_flow,2026-12-23,a3a12da,lane and profiler,lane global place and top netlist,,,,,,,.ci/flow.sh from a fresh clone in 3 min 52 s; early sign-off PARTIAL on both levels
profiler_place_d40,2026-12-23,cde6957,profiler,detailed place with setup round and global route,-0.89,-5.56,-1.41,2669,,686446,density 0.40 and Metal3 0.3; flow mode; functional -0.47 and -1.19; at global route -1.23 and -304.14; hold from the corrected SDC; density back to 0.50
profiler_route_metal3,2026-12-23,33bd27b,profiler,global route of the placement,-0.78,,,14,,,placed on the placed lane's abstract at 721147f; Metal3 0.15 and Metal5 0.05; was 1806 at Metal3 0.3 and 333 at Metal5 0.15; ten rounds; runs/profiler_global_route.rst
lane_cts,2026-12-23,245f5d0,lane,clock tree with repair,-0.20,-0.41,,,,,71 chained repair buffers taken out; -0.41 and -1.62 before; placement parasitics; flow mode
lane_route,2026-12-23,ec9503f,lane,detailed route (base),-0.40,-1.08,,0,0,,global route -0.79 ns; no overflow; 0 violations and 0 antenna nets after detailed routing; flow's extraction; runs/lane_route.rst
lane_eco,2026-12-23,f28e856,lane,closing ECO (eco variant),0.00,0.00,,0,0,,96 chained buffers out; 25 window-bank outputs buffered; one clock root split; 66 hold buffers; 482 nets rerouted; flow's extraction; runs/lane_route.rst
profiler_cts,2026-12-23,33bd27b,profiler,clock tree with repair,-6.77,-182.70,-0.67,,,851772,on the routed lane's base views; gating checks of cloned clock gates with 4.7 ns slew; 1998 hold buffers; global route after it did not converge (about 900 to 1300 overflow)
ci_check,2026-12-23,285f898,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=6 in 6 min 48 s; 5 passed and 0 failed
lane_signoff,2026-12-24,c172095,lane,full sign-off of the eco variant,0.056,,0.027,,0,519925,28 checks passed; record failed for want of a row (recorded at 15d3a2b); drc 3 of 3 in 3449 s; lvs 10 of 10; power 23.7 mW from the bench's activity
profiler_route,2026-12-24,635a314,profiler,global and detailed route,-4.14,-102.09,-0.62,1083,266,,own global-route script without clock rules that widen nothing and with trunks on the signal layers; 97 s of global route; detailed route bounded to 8 rounds (10093 to 266 violations); antenna repair found 253; global-route parasitics for the slack; runs/profiler_clock_tree.rst
lane_signoff_2,2026-12-24,15d3a2b,lane,full sign-off of the eco variant,0.056,,0.027,,0,519925,28 checks passed again; record failed on 4 figures left out of the first recording (timed_endpoints; exceptions; excepted_endpoints; max_delays_ns); recorded at the next commit
profiler_signoff,2026-12-24,907e0b9,profiler,full sign-off of the routed top,-7.21,,-0.69,,,,20 checks passed; structure; electrical; antenna (255 nets); slack; clocks; routing (155 shorts) and lvs (40 shorts) failed; drc still running when recorded; flat timing func slow -8.29 setup and -0.69 hold
lane_signoff_3,2026-12-24,30f3f37,lane,full sign-off of the eco variant,0.056,,0.027,,0,519925,SIGNOFF PASS with 29 checks passed
ci_check_2,2026-12-24,00ace9f,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=8 in 6 min 5 s; 5 passed and 0 failed
lane_rebuild,2026-12-24,3c3cbac,lane,detailed route (base),,,,0,0,,from synthesis after the trunk rule was fixed; 557 trunk nets given the rule; global route no overflow; detailed route 0 violations; sign-off found 16 trunk nets open and spacing and width errors on Metal5 and TopMetal1 (routing 4 of 9; lvs 9 of 10)
lane_eco_r1,2026-12-24,6a914fb,lane,closing ECO round 1 (eco variant),-0.60,-2.06,-0.09,0,0,,slack as read at the start of the round with sign-off parasitics of base; 98 chained buffers out; 557 ruled nets routed again at the layer width; 25 bank outputs buffered; useful skew on two solver registers; 629 hold buffers at a 0.1 ns margin; 3273 nets rerouted
lane_eco_r2,2026-12-24,6a914fb,lane,closing ECO round 2 (eco2 variant),-0.03,-0.08,0.09,0,0,,slack as read at the start of the round with sign-off parasitics of eco; useful skew on magnitude_or[48] and [47]; 17 hold buffers; 113 nets rerouted; the earlier round left setup -0.11 ns at sign-off
lane_signoff_4,2026-12-24,6a914fb,lane,full sign-off of the eco2 variant,0.008,,0.099,,0,529398,SIGNOFF PASS with 29 checks passed; drc 3 of 3 in 2870 s; lvs 10 of 10; routing 6 of 6; power 23.8 mW; figures recorded first by a run without drc at the same commit
profiler_cts_trim,2026-12-24,3c3cbac,profiler,clock tree with the clock trim and repair,-1.19,-28.16,-0.25,,,,placement parasitics; func mode; 916 hold buffers; worst at the tile FIFO's cloned clock gates from s_tile_tvalid and at tile bank 3's capture registers (-0.55); runs/profiler_clock_trim.rst
profiler_route_2,2026-12-24,6a914fb,profiler,global and detailed route (base),-1.10,-28.96,-0.33,96,0,,no clock rules; trunks on the signal layers; Metal3 kept back 0.05 at global route; detailed route 39204 then 10906 then 10531 then 1274 and 0 violations by the eighth round; slack at global route; runs/profiler_clock_trim.rst
profiler_eco_r1,2026-12-24,17efa1a,profiler,closing ECO round 1 (stopped),-2.08,-714.42,-0.50,,,,slack as read at the start with sign-off parasitics of base; 47 bank outputs buffered; 20 clock buffers split; useful skew on 41 registers; 2013 hold buffers at a 0.1 ns margin; incremental global route of 15049 nets had not ended after 70 minutes and was stopped
profiler_signoff_2,2026-12-24,17efa1a,profiler,full sign-off of the routed top (base),-2.083,-702.8,-0.501,,,,routing and lvs clean (failed only on stale pending rows); antenna 205 nets; electrical 1563 slew pins; port skew 0.79 and 0.96 ns; 54 clock pins over 150 ps; levels passes; drc still running when recorded; flat timing func slow -2.083 and -0.501
profiler_eco_r1b,2026-12-24,e4ce3c4,profiler,closing ECO round 1 at a 0.02 ns hold margin (stopped),-2.08,-714.42,-0.50,,,,436 hold buffers; 8046 nets to route again; incremental global route had not ended after 35 minutes and was stopped
ci_check_3,2026-12-24,e4ce3c4,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 7 min 52 s; 5 passed and 0 failed; an earlier run at 6a914fb with NUM_CORES=2 took 9 min 7 s
profiler_signoff_3,2026-12-24,2f7bfb8,profiler,complete sign-off of the routed top (base),-2.083,-702.8,-0.501,,0,824520,every check ran; drc passed with the kit's main and extra decks in 17614 s; routing lvs levels pass; open antenna slack clocks electrical; record failed for want of a profiler row in runs/signoff.csv
profiler_route_r2,2026-12-24,d26563c,profiler,global route with repair and detailed route from the base tree; sign-off without drc,-2.042,-465.9,-0.107,161,0,,global route -1.15/-0.10 ns TNS -15.1 and 0 antenna violations; sign-off 801 setup ends; 7 hold ends; 633 slew pins (was 1563); 14 cap pins (23); 54 antenna nets (205); worst setup still the window cutter crossbar with weak drivers on long wires
profiler_eco_r2,2026-12-24,d26563c,profiler,closing ECO round on r2 (failed),-2.04,-473.5,-0.11,,,,after the useful-skew buffers hold repair ran on wire-load models (EST-0027) and stopped at RSZ-0060 with 6409 hold buffers
profiler_place_d70,2026-12-24,d26563c,profiler,placement at density 0.70 and tree (stopped),-0.27,-1.02,,44,,,tile FIFO spread 5-95% x 1665-4960 um (base 948-6121); tree step failed in detailed placement after the lane trunk (DPL-0036 on 5 cells)
profiler_trunk_r4,2026-12-24,d26563c,profiler,tree with the lane trunk and repairing global route (stopped in detailed route),-0.86,-15.27,-0.09,,89,,lane pins 0.87-0.99 ns at the placement estimate (2.00-2.18); top sinks 2.76-3.51 ns; stopped at the landing with 89 violations in round 8
profiler_route_r4,2026-12-24,d26563c,profiler,detailed route and GDS of r4; sign-off without drc,-1.732,-336.1,-0.097,,0,838347,detailed route 58 min at 6 threads to 0 violations; global route had read -0.86; 621 setup ends (sensor_clk -1.43 on tile FIFO gate copies); 25 hold ends (tile FIFO scan shift); 610 slew pins; 10 cap pins; 20 fanout pins; 44 antenna nets; port skew 0.70/0.91 ns
profiler_cts_r6,2026-12-24,cc3e799,profiler,tree with every clock gate held in place (no gate copies) and global route (failed),-2.56,-300.7,-0.96,,,,r5's placement; the tree builder made no gate copies (60 in r5) but the gated subtrees spread core_clk sinks to 2.89-4.75 ns (r5 2.81-3.46); first global route -2.56/-0.96 against r5's -1.61/-0.28; repair stopped at RSZ-0074 after the chain removal (a merged net's route missed its new pin); not adopted
profiler_route_r5,2026-12-24,cc3e799,profiler,placement repair to GDS with the fitted wire parasitics; sign-off without drc,-1.082,-33.22,-0.075,,0,867154,global route after repair -1.19/-0.05 (sign-off -1.08/-0.075); 115 setup ends (sensor_clk gating checks on tile FIFO gate copies; core_clk -0.68 on a tile bank read); 18 hold ends (tile FIFO scan shift); 28 slew pins; 0 cap; 0 fanout; 0 antenna nets; port skew core 0.43 (pass) sensor 0.86; 28 clock pins over 150 ps at typical; detailed route 1 h 52 min at 8 threads with two antenna rounds
ci_check_4,2026-12-24,35673a5,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 5 min 50 s; 5 passed and 0 failed; the top's sign-off drc and two flow runs shared the machine
profiler_eco_r5,2026-12-24,35673a5,profiler,closing ECO round on r5 with its sign-off parasitics (stopped),-1.11,-31.96,-0.07,,72916,,timing read at the start within 0.03 ns of sign-off; no chained buffers or bank outputs or fanout left to mend; 27 useful-skew buffer groups and 53 hold buffers; 1985 nets to route again; detailed routing's first round ended at 72916 violations (a route from scratch began at 42945) and the round is bounded to three; stopped
profiler_signoff_4,2026-12-24,6d902c8,profiler,complete sign-off of the routed top (base) with --record,-2.083,-702.8,-0.501,,0,824521,SIGNOFF OPEN: every check ran; 26 passed; drc with the main and extra decks passed in 16115 s; open antenna slack clocks electrical all in signoff/pending; 16 figures written to runs/signoff.csv
profiler_route_r7,2026-12-24,35673a5,profiler,tree to GDS from r5's placement with the flow of 35673a5; sign-off without drc,-1.048,-33.13,-0.068,,0,866860,global route after repair -1.10/-0.02; clock transition passes (worst 134 ps at typical; r5 had 28 pins over); 139 setup ends (sensor_clk gating checks on the tile FIFO gate copies); 15 hold ends at fast; 33 slew pins (window cutter); 0 cap 0 fanout 0 antenna; port skew core 0.57 (1 register) sensor 0.83; detailed route 3 h 12 min at 6 threads with one antenna round (90 diodes)
lane_tree_t1,2026-12-24,da5f0bf,lane,designed clock tree to detailed route (base placement of 6a914fb),-0.408,,,0,0,491615,60 um leaf span; 948 leaves and 138 trunk nets; clock pins 1.06-1.36 ns at placement; global route slack -0.408 ns on the old solver RTL; detailed route 0 violations in 11.5 min at 6 threads; trunk check 1209 pieces on 136 of 138 nets
lane_tree_t2,2026-12-24,da5f0bf,lane,designed clock tree (base placement of 6a914fb),0.05,,0.02,,,479424,100 um leaf span; 617 leaves and 92 trunk nets; clock pins 1.03-1.43 ns; worst clock transition 0.393 ns at placement; not taken
lane_trunk_t1d,2026-12-24,da5f0bf,lane,trunk-first detailed route pass only (t1 global route),,,,,0,,Metal2-4 blocked outside 0.8 um pin windows and trunk layers one-way; 16 pieces on 12 of 138 trunk nets off the rule (22 on 16 at 1.2 um; 0.5 um did not converge); t1b without blocks 1210 on 136; t1c with blocks but two-way layers slowed the signal pass and was stopped; on the rebuilt lane the same pass stopped at DRT-1231 (pins of unguided nets without access points) and was taken out
profiler_tree_t1,2026-12-24,da5f0bf,profiler,designed clock tree and global route (r7 placement),-0.88,-149.31,0.03,263,,,core_clk registers 2.00-2.65 ns and lane pins 1.30-1.37 ns at placement; sensor_clk 1.75-2.36 ns on r7's scattered tile FIFO; trunks held to Metal5 and TopMetal1
profiler_place_region,2026-12-24,da5f0bf,profiler,global placement with a region for the tile input and FIFO (t2; stopped),,,,,,,inclusive and exclusive regions of 900 x 170 and 1600 x 170 um plus the pin gap; GPL-0302 target density read -0.01 and GPL-0305 divergence; region taken out
lane_rebuild_2,2026-12-25,c6c2f05,lane,this pass's RTL to GDS with the designed tree; sign-off without drc (stopped after timing),0.0,,-0.0095,0,0,880846,global route slack -0.055; detailed route 0 violations in 10.7 min; check_opens pass; sign-off setup met and hold -0.0095 ns on one endpoint (fast); 26 slew pins (stepper) and 7 bank outputs over 64 fF; clock pins 215.5 ps at typical (491 of 2980 over 150) from eight-register gate copies; own checks: insertion 1.17 ns (1.29 derated) skew 0.25 ns clock transition 0.324 ns hold buffers 0.53% scan shift pass trunk 1258 pieces on 141 of 141
lane_rebuild_3,2026-12-25,a8be833,lane,this pass's RTL to GDS with four-register gate copies; full sign-off with --record,0.0,,0.0,0,0,889301,slack 39 of 39 and clocks 10 of 10 pass; electrical 3 slew pins at 0.931 ns; rtl fails on 806 solver registers (cross_pick recoded one-hot by synthesis) and 17 bank address inputs; lvs routing ir power gatesim equiv pass; insertion 1.08 ns skew 0.19 ns clock transition 0.215 ns hold buffers 0.51%; trunk 1402 pieces on 154 of 155
profiler_tree_t2,2026-12-25,1b3e145,profiler,this pass's RTL on the placed lane's abstract: placement designed tree and global route,-2.13,-533.65,-0.15,638,,,core_clk and sensor_clk trees built (ctrl_clk padded by 17 buf_16 to 0.009 ns of core_clk at csr); first global route -3.24 ns and 561 overflow; after repair -2.13 ns with 638 overflow (Metal5 307 TopMetal1 196 Metal3 132); worst at the tile FIFO's gate copies (sensor_clk gating -1.8 ns) with the FIFO spread across the band; not routed
ci_check_5,2026-12-25,77af51e,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 6 min 57 s; 5 passed and 0 failed; at 679b412 the four-state checks had failed on a declaration after use in the solver (Icarus); fixed at c6c2f05
lane_rebuild_4,2026-12-25,77af51e,lane,this pass's RTL to GDS with cross_pick kept in three bits; full sign-off with --record,0.0,,0.0,0,0,891213,global route -0.110 ns; slack 39 of 39 electrical clocks lvs routing ir power gatesim equiv pass; rtl fails on 802 solver registers and 17 bank address inputs (cause not found; unchanged without the solver's assertion); insertion 1.09 ns skew 0.20 ns clock transition 0.214 ns hold buffers 0.54%; trunk 1405 pieces on 155 of 157; drc 3 of 3 pass; setup slack 0.257 hold 0.042 recorded
profiler_eco_grt_study,2026-12-25,7b8f325,profiler,closing ECO up to its incremental global route on copies of r5 and the lane base (study),,,,0,,,wires destroyed before -end_incremental as in r5eco: 424 s and 9570 nets without wires from 2656 touched (the router took 6813 untouched nets in its congestion pass); wires left to the router: 1 s and 2757 nets without wires with no overflow; the lane gave 338 rerouted and 765 without wires in either order; no detailed route run
lane_rebuild_5,2026-12-25,8f2c2d9,lane,RTL with the term's low bit from step[0] to GDS; full sign-off with --record (stopped in drc),0.3,,0.028,0,,,rtl passes (7 of 7); clocks fails: 8 clock pins at 170.8 ps at typical on one four-register gate copy 58 x 49 um wide; every other check but drc passed before the run was stopped
lane_rebuild_6,2026-12-25,e471654,lane,fifth build: gate copies within 30 um; full sign-off with --record,0.299,,0.028,0,0,523444,SIGNOFF PASS with 29 checks passed; drc 3 of 3 in 2551 s; power 20.8 mW; own checks: insertion 1.081 ns (1.190 derated) skew 0.185 ns clock transition 0.174 ns hold buffers 0.51% scan shift pass; trunk 2357 pieces on 224 of 227 trunk nets
profiler_fifo_c,2026-12-25,e471654,profiler,tile FIFO storage in the banks' gap and its sensor side moved to it: placement tree and global route (clock nets on Metal5 and TopMetal1),-2.15,-15.44,-0.03,428,,,placement repair -1.54 ns (sensor_clk -0.05); sensor_clk pins 0.976-1.099 ns at placement; 768 gate copies; first route 297 overflow (TopMetal1 192) -1.19/-0.29; after repair 428 and -2.15 in the flow; a separate session from the guides read setup met and hold -0.45 ns; runs/profiler_tile_fifo.rst
profiler_fifo_d,2026-12-25,e471654,profiler,as C with clock nets on Metal4 to TopMetal1: global route,-1.71,-28.11,-0.22,193,,,first route 110 overflow (Metal5 80 Metal3 24) -1.08/-0.16; after repair 193 (Metal5 138 Metal3 40) -1.25 then -1.71 after antenna repair; a separate session from the guides read core_clk 0.25 sensor_clk 0.88 and hold -0.47 ns at tile bank A_DIN; not routed in detail
profiler_fifo_d50,2026-12-25,b8c2e4b,profiler,global route of D's repaired netlist with 50 congestion rounds (experiment),,,,117,,,Metal5 87 Metal3 27 Metal4 3; the congestion cells name the window cutter's crossbar and the result collector's nets at the corners of the tile banks' gap; not adopted
ci_check_6,2026-12-25,2d06a3f,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 7 min 49 s; 5 passed and 0 failed; the top's placement ran beside it
profiler_fifo_e,2026-12-25,ae0174a,profiler,as D with the cells below the gap's corners held to 30% (stopped at the tree),-3.21,-47.09,,,,,placement repair -3.21 ns against -1.54 without the blockages; the tree step failed in detailed placement (DPL-0036) on cells in the FIFO's gap; blockages taken out; runs/profiler_tile_fifo.rst
profiler_fifo_f,2026-12-25,2cbde6f,profiler,as D with each FIFO entry in two columns 35 registers high: placement tree and global route,-0.82,-4.22,0.01,86,,,272 gate copies (768 in D); sensor_clk pins 0.989-1.072 ns; placement repair -1.86; first route 71 overflow -0.67/-0.29; after repair 86 (Metal5 67 Metal3 16) -0.82/+0.01; 42 slew 40 fanout 1 cap; 0 antenna; not routed in detail (overflow)
profiler_fifo_f50,2026-12-25,17a8122,profiler,global route of F's repaired netlist with 50 congestion rounds (experiment),,,,0,,,no overflow after 29 rounds (10 rounds left 86)
profiler_fifo_g,2026-12-25,17a8122,profiler,F's tree with the global route script at 50 rounds,-1.42,-15.26,-0.32,0,,,first route 0 overflow -1.04/-0.28; after repair 0 overflow -1.42/-0.32; 42 slew pins; 0 antenna; repair runs on the first route's parasitics; not routed in detail
ci_check_7,2026-12-25,ee0ecc3,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 8 min 56 s; 5 passed and 0 failed
profiler_fifo_h,2026-12-25,090c94f,profiler,G's tree; global route with the repaired nets routed incrementally and a second repair (GRT_REROUTE=0),-7.74,-2242.75,0.05,2,,,first route as G -1.04/-0.28; repair left -0.867 on 58 ends (bank 3's captured word); incremental route of 4787 nets then read -7.74; stopped
profiler_fifo_i,2026-12-25,090c94f,profiler,G's flow plus a second repair on the second route with an incremental route of its nets,-6.82,-728.69,0.07,60,,,second route -1.42/-0.32 as G; second repair could not pass -1.339 at window_cutter arbiter[3].captured[19] D (tile bank 3 output 1.4 mm away); incremental route of 4635 nets read -6.82 on one buffer's 1.1 mm net at 2.29 pF; detailed placement moved a cell 982 um
profiler_fifo_j,2026-12-25,26b41b0,profiler,G's placement with the tile banks' 256 capture registers moved under their output pins; tree and first global route,-3.73,-748.49,-2.58,0,,,wire 6.60 m against 6.35 m; placement repair -2.92; engine 1's row-address launch gates at x 5036 with their enable from x 1135 (-2.69 at the tree)
profiler_fifo_k,2026-12-25,26b41b0,profiler,j and the window cutter's 192 flight launch registers moved to the mean of their D drivers; first global route,-4.26,-549.97,-0.69,17143,,,wire 8.42 m; stopped
profiler_g,2026-12-25,26b41b0,profiler,G's global route to detailed route finish and GDS; sign-off without drc,-1.531,-40.06,-0.179,0,28,,detailed route 1 h 30 min at 7 threads; 28 router violations in one spot of the FIFO storage; sign-off routing and lvs pass; setup from tile bank 3 to its capture registers 1.4 mm away; hold fast -0.179 (249 ends); 40 slew 35 fanout 2 antenna; core_clk port skew 0.604 slow; insertion 2.830 ns (3.087 derated) skew 0.935 (1.011); 2 clock pins over 0.4 ns (0.765); hold buffers 0.62%; trunk 9430 pieces on 678 of 678
ci_check_8,2026-12-25,62a3606,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 9 min 32 s; 5 passed and 0 failed
profiler_geco,2026-12-25,26b41b0,profiler,closing ECO on g's routed database (flow/eco.tcl; 15 route rounds),-1.53,,-0.18,0,4059,,47 repair buffers 191 resized 28 clock-pin skews 138 hold buffers; 4039 nets to reroute; incremental GRT 2709 nets 0 overflow; detailed route 40335 12854 11730 6898 5477 4902 4534 4430 4059 in 9 rounds of about 15 min; stopped; slack figures are the ECO's start
profiler_gh,2026-12-25,0685277,profiler,closing ECO on g without its setup steps (ECO_SETUP=0; 4 threads),,,,0,2501,,47 repair buffers 135 hold buffers; 2584 nets to reroute; detailed route 24905 7909 6952 3682 3069 2730 2583 2550 2501 in 9 rounds of about 10 min; stopped
profiler_gall,2026-12-25,e611f49,profiler,closing ECO on g with every signal wire destroyed (ECO_REROUTE_ALL=1; 8 rounds; 8 threads),,,,0,25774,,the whole top routed again from the guides: 65651 24555 25774 in 3 rounds of 10 to 15 min; stopped
ci_check_9,2026-12-25,cb77b57,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 6 min 33 s; 5 passed and 0 failed
profiler_j_clock,2026-12-25,29f407f,profiler,run j's tree read at placement and first global route with the clock expanded,,,,,,,core_clock_quarter2 net 0.448 pF at placement and 1.383 pF at the first route; its third-level buffer in the spine 0.527 then 2.829 ns; the whole -2.58 ns hold miss on that branch
profiler_diag,2026-12-25,29f407f,profiler,detailed route of g's routed database with nothing changed (first round only; 4 threads),,,,,0,,the kept wires read back with 0 violations
profiler_m,2026-12-25,2256fbf,profiler,G's floorplan with the spine subtree and the 256 capture registers under the bank pins (the move not committed); tree and first global route,-4.29,,-3.52,0,,,tree 1.380 to 2.550 ns; quarter 2's net 1.515 pF and 3.71 ns at the first route; its guides down the spine along the die's south edge and up the lane2/lane3 gap to lane2's clock pin; stopped
profiler_geco2,2026-12-25,76eaaf0,profiler,closing ECO on g with unchanged cells locked (4 threads),-1.93,-266.8,-0.08,0,2,,873 nets routed again; detailed route 12593 2670 2372 658 ... 2 in 15 rounds; antenna round 1024 to 2; sign-off without drc: 188 slew pins (worst 3.10 ns); antenna passes; port skew 0.604 ns
ci_check_10,2026-12-25,a6fc753,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 7 min 23 s; 5 passed and 0 failed
profiler_o,2026-12-25,a6fc753,profiler,run n's tree and global route with the design repair splitting every net over 400 um and the bank input diodes (the wire option not committed; 4 threads),-1.29,-263.3,,,,,first route -0.45/-0.32; the repair warned that 400 um is under the 1417 um it finds best and put 4046 buffers on 3122 nets; setup repair ended at -1.292 ns (n -0.834 ns) on a clock gate's enable; stopped at the second route
profiler_g_drc,2026-12-25,29f407f,profiler,sign-off's drc alone on the routed base variant (run g; -j 4),,,,,0,,drc 3 of 3 decks passed in 12394 s; the lanes and the SRAMs are black boxes checked in their own runs; density not checked
profiler_n,2026-12-25,2256fbf,profiler,G's floorplan and placement flow with the spine's clock subtree; placement to GDS at 7 threads; sign-off without drc and own checks at fbf73e9,-1.413,-76.21,-0.130,0,1,1042153,GRT -1.23/-0.08; route 14:30 to 17:30 with 1 router violation (Metal2 short); clocks and antenna pass; 77 slew pins (worst 3.195 ns); insertion 2.974 ns derated; skew 0.819 ns derated; 2 clock pins over 0.4 ns (0.465 ns); hold buffers 0.53%; 12 of 12 chains; trunk 679 of 679 off; base variant
profiler_p,2026-12-25,a6fc753,profiler,run n's flow with only bank 3's capture registers under its pins (not committed); tree and global route at 4 to 6 threads,-4.85,-285.64,0.04,0,,,first route -0.87/-0.34 with no clock detour; repair on it -0.577 ns on bank 2's capture path; second route took wire31070's net round the band (2.0 pF 5.83 ns)
ci_check_11,2026-12-25,7ef9ec2,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 5 min 45 s; 5 passed and 0 failed
profiler_n_antenna,2026-12-25,5d1e8ba,profiler,the kit's antenna deck made stricter on run n's GDS (not committed; one thread),,,,,,,64 Ant.b items; one place over 220: 235.17 at an input net's gates inside tile bank 0; next 209.02 at a top gate and 206.09 inside each lane
profiler_q,2026-12-25,e71ee9b,profiler,capture landing and output FIFO registers of the window cutter fixed before global placement (engines over their lanes) on run n's floorplan; placement tree and first global route at 7 threads; stopped,-27.84,-23391.37,-22.45,90754,,,placement repair -0.09 ns TNS -0.22 (run n -1.86/-23.49); HPWL 4.99 mm against 4.32; first global route 9.47 m of wire and overflow on every layer (Metal3 48507); the crossbar of flights spans the band
profiler_r,2026-12-25,b260b65,profiler,only the capture registers fixed; global-route hold margin 0.25 ns and 10% critical nets; placement tree and global route to its hold repair at 7 threads; stopped,-1.29,-187.89,-1.16,0,,,placement repair -1.59 ns TNS -11.22; first route no overflow; hold misses on quarter 2's and the spine's registers; hold repair found 12278 ends and stood at -0.563 ns after 3520 rounds
profiler_neco,2026-12-25,5aeb7b9,profiler,closing ECO round on run n (hold margin 0.05; no setup or design repair; no antenna round) at 4 threads; sign-off without drc,-1.410,-74.9,0.049,,0,,138 hold buffers; 304 bank input diodes; 580 nets routed again to 0 violations in 21 min; hold passes at every corner; antenna fails on 13 hold buffers' input nets; 83 slew pins
profiler_neco2,2026-12-25,b260b65,profiler,second closing ECO round on profiler_neco (two antenna rounds) at 4 threads; sign-off without drc,-1.406,-73.76,0.048,,0,1052100,1 hold buffer; antenna rounds 13 then 1 net; 20 checks pass incl. antenna and lvs; slack and electrical open (83 slew pins worst 3.193 ns; 35 fanout pins); copied as the signed variant eco2
profiler_n_drc,2026-12-25,5aeb7b9,profiler,drc alone on run n (signoff --only drc -j 4),,,,,,,3 of 3 decks pass in 11286 s; lanes and SRAMs as black boxes; density not checked; the router's one Metal2 short not found
own_eco2,2026-12-25,ccdab05,lane and profiler,own checks on eco2 (profiler_neco2) with the signed lane,,,,,,,insertion 2.720 ns (2.972 derated) pass; skew 0.752 (0.815 derated) fail; 2 clock pins over 0.4 ns (0.467); hold buffers 0.74% (472); 12 of 12 chains 19903 flops; trunk 9611 pieces on 679 of 679; flat timing fails only func slow setup (-1.406; -0.027 out of lane0) and holds pass (ctrl to core +0.071 fast)
profiler_neco2_antenna,2026-12-25,ccdab05,profiler,the kit's antenna deck made stricter on eco2's GDS (not committed; one thread),,,,,,,50 Ant.b items; two over 220: 249.81 at two gates of tile bank 0's A_BIST_ADDR[5] (tied low; 235.17 on run n); lanes 206.09
handoff_eco2,2026-12-25,d65f996,profiler,make handoff-profiler NUM_CORES=4 HANDOFF_DIR=build/handoff_eco2 on the top's eco2,,,,,,,12 views and MANIFEST written in about 8 minutes; trunk check fails (9611 pieces on 679 of 679); no stage rebuilt
ci_check_12,2026-12-25,c46313f,lane and profiler,CI from a fresh clone,,,,,,,.ci/run with an empty HOME and NUM_CORES=4 in 444 s; 5 passed and 0 failed
profiler_eco3,2026-12-25,6f3bafe,profiler,third closing ECO round on eco2 with sign-off's slew and fanout misses mended by placed cells (ECO_ELECTRICAL=1) at 4 threads,,,,,2,,49 repeaters 20 resized drivers 53 buffer twins 10 hold buffers; 227 nets routed to 2 violations in the tile FIFO's storage; 19 antenna nets; its second antenna round's route stood at 66 violations when it was stopped at the close of this work; no sign-off run
profiler_eco4,2026-12-25,d677475,profiler,third closing ECO round on eco2 with the electrical repair and tied memory input diodes and banks 0 2 3's capture registers moved under their pins (ECO_CAPTURE_BANKS) at 4 threads; stopped,,,,1003,11565,,first attempt stopped on the lock of moved cells (508 overlaps); second: 2044 nets; incremental global route overflow 1003 (Metal5 670); router 47770 14112 11565 after three rounds; stopped
profiler_r_diag,2026-12-25,d677475,profiler,first global route of run r's tree alone with and without 10% critical nets (scripts not committed; 1 and 2 threads),-1.29,,-1.16,,,,with: quarter 2's clock net 1.064 pF and its level-3 buffer 1.638 ns; without (and with the tied-input diodes): 0.723 pF and 0.895 ns; setup -0.90 and hold -0.42 ns
profiler_rb,2026-12-25,69aa69b,profiler,run r's tree through the committed global-route script (hold margin 0.08 ns; no critical-net preference; tied-input diodes) at 3 threads; not detail-routed,-2.01,-111.57,-0.08,0,,,first route -0.93/-0.48; after repair and second route -1.01/-0.08; after antenna repair -2.01 on engine 2's output FIFO behind wire28104 (fanout 12 and 3.72 ns of slew); the banks' reads off the worst paths
profiler_neco2_drc,2026-12-25,ccdab05,profiler,drc alone on eco2 (signoff --only drc -j 8),,,,,,,3 of 3 decks pass in 11460 s; lanes and SRAMs as black boxes; density not checked
ci_07b03db,2026-12-26,07b03db,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4),,,,,,,5 of 5 in 6 min 48 s
profiler_u,2026-12-26,e73d01f,profiler,beat registers (RTL 8d5803e) and capture registers fixed under their banks; fanout limit in the constraints; the spine's clock branch; synthesis to GDS at 8 threads; sign-off without drc at 7519f97,-0.589,-13.26,-0.137,0,49,1073678,placement repair -1.96 (a repair chain; next -0.26); first global route -0.45/-0.11; after repair and antennas -0.28/-0.08; detailed route 2 h 40 min ending at 49 violations in one spot of the tile FIFO's storage; sign-off: 3 router violations and 2 shorts there; port skew 0.910 ns (spine branch early); 25 slew and 36 fanout pins; 1 antenna net; 152.05 mW; IR 0.158%
profiler_e5,2026-12-26,7519f97,profiler,closing round on eco2 with hold; ctrl_clk balance and the first fanout step (diodes counted) at 4 threads; sign-off without drc,-1.398,-122.4,,,1,,935 nets routed again to 0 in about 50 min; two antenna rounds to 1 (a Metal2 short in the tile FIFO's storage); fanout passes; 128 slew pins and one 991 fF load; not taken
lane_s11,2026-12-26,e766177,lane,full sign-off of the signed lane after the top's beat registers (-j 6),0.299,,0.028,,0,,29 passed; record failed on bench cycles 28950 (29780 recorded) and power 21.195 mW (20.752); figures renewed with --record --only bench and power
profiler_uf,2026-12-26,e766177,profiler,closing round on run u with make's round settings (fanout; spine and ctrl_clk balance; hold) at 8 threads; stopped in its first antenna round,,,,,5,,36 twins and 27 loads moved; 10 spine and 6 ctrl_clk buffers; 12 hold buffers; 111 nets routed again; router 2051 to 4 in 15 rounds (all 4 in the tile FIFO's storage spot); antenna round 1 at 5 when stopped; no sign-off run
lane_s12,2026-12-26,24835fa,lane,full sign-off of the signed lane (base) after the top's beat registers (-j 6 on 6 cores),0.299,,0.028,,0,,SIGNOFF PASS: 30 passed (record 18 of 18 with the renewed bench and power figures); 42 min wall time; drc 2509 s the long pole
profiler_antenna_eco2,2026-12-26,6c221d3,profiler,the kit's antenna deck made stricter at run time (signoff help closing) on eco2's GDS with the lanes in it; klayout at 6 threads,,,,,,,28 min; 50 items over the limit of 200 and 1 gate pair over 220: 249.81 at tile bank 0's A_BIST_ADDR[5] (held low by a tie cell 33 um away; the flow puts a diode on tied memory inputs since run n's lineage was built); the next highest 206.09
ci_f88fe09,2026-12-26,f88fe09,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 on 4 cores beside a top route),,,,,,,5 of 5 in 12 min 22 s
profiler_v,2026-12-26,a1f370b,profiler,tile FIFO storage spread over the 49 rows above the banks' lower edge (run u's synthesis); floorplan to GDS at 8 threads; sign-off without drc at 2df5eae,-0.490,-16.68,-0.045,0,0,1073969,placement repair -0.52; first global route -0.49/-0.13; final -0.14/+0.03; detailed route 1 h 12 min to 0 in the 11th round and one antenna round; floorplan to GDS 1 h 45 min; sign-off: routing 6/6 and lvs 11/11 pass; core_clk port skew 0.824 ns; 24 slew and 43 fanout pins; 154.14 mW; IR 0.161%
profiler_ve,2026-12-26,3507d4a,profiler,first closing round on run v with make's round settings (repeaters for slew; fanout; quarter spine and ctrl_clk balance; hold) at 8 threads; sign-off without drc at e32f892,-0.456,-14.81,-0.232,,0,1077180,27 min; 12 repeaters and 2 drivers; 28 fanout loads moved; pads 2/0/2/4 before the quarters 10 on the spine 12 at ctrl_clk; 53 hold buffers; 242 nets to 0; sign-off: clocks pass (port skew 0.350 ns) and electrical has nothing over; hold from u_csr's band registers into ctrl_clk (ctrl_clk 0.79 ns late); own checks: clock tree pass (skew 0.686 ns); strict antenna deck nothing over 220
profiler_ve2,2026-12-26,bdaa7e4,profiler,second closing round (from ve) with make's round settings at 8 threads; sign-off without drc at 49fec3f; now the signed eco2,-0.376,-6.94,-0.003,,0,1077374,6 min; pads 1/1/0/0 before the quarters; 1 out of the spine and 7 out of ctrl_clk's root; 28 hold buffers; 62 nets to 0; sign-off 20 pass: clocks (port skew 0.189 ns) routing lvs antenna ir 0.189% power 154.72 mW; own checks: clock tree pass (insertion 2.779 ns and skew 0.563 ns late-derated; transition 0.262 ns); hold buffers 0.77%; scan 12 of 12 chains; flat setup -0.376 ns hold pass; trunk 9540 pieces on 715 of 716
profiler_ve3,2026-12-26,49fec3f,profiler,third closing round (from ve2) with the setup repair on (ECO_SETUP=1) at 4 threads; then two trials of sizing alone on ve2 in a session that writes nothing,,,,,,,stopped in repair_timing with RSZ-0074: net24739 (fanout24741 in the spine) has a global route to 1 of its 2 pins; no database. Sizing alone before the incremental global route (placement parasitics for changed nets; no buffering or cloning or buffer removal) stopped with a segmentation fault in SwapPinsMove and with -skip_pin_swap in SizeUpMove's replaceCell
profiler_antenna_ve,2026-12-26,e32f892,profiler,the kit's antenna deck made stricter at run time on run ve's GDS with the lanes in it; klayout at 2 threads,,,,,,,about 29 min; 12 items over 200 and none over 220; worst 206.09 inside lane0 (74.57 126.5 um)
profiler_ve2_drc,2026-12-26,49fec3f,profiler,signoff run --only drc -j 8 on run ve2 (the kit's extra rules left out as sign-off's release bar does),,,,,0,,3 of 3 decks pass in 880 s
profiler_antenna_ve2,2026-12-26,49fec3f,profiler,the kit's antenna deck made stricter at run time on run ve2's GDS with the lanes in it; klayout at 2 threads,,,,,,,25 min; 12 items over 200 and none over 220; worst 206.09 inside lane0 (74.57 126.5 um)
profiler_handoff_ve2,2026-12-26,49fec3f,profiler,make handoff-profiler NUM_CORES=6 HANDOFF_DIR=build/handoff_ve2 on run ve2 (the Makefile's eco2 folder holding its files),,,,,,,9 min; 12 files in its MANIFEST; LEF 346 pins and 6783.84 x 1368.36 um; trunk check FAIL as in the own checks
ci_c0cf3c4,2026-12-26,c0cf3c4,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 on 4 cores beside other runs),,,,,,,5 of 5 in 10 min 46 s
profiler_vh,2026-12-26,c0cf3c4,profiler,third closing round (from ve2) with make's round settings at 8 threads; sign-off without drc at c0cf3c4; now the signed eco3,-0.376,-7.07,0.026,,0,1077761,12 min; no clock cell added or taken out (every gap under half a buffer); 17 hold buffers; 38 nets to 0 and one antenna round (12 nets); sign-off 21 pass (hold every corner; electrical 19 of 19; clocks port skew 0.192 ns; routing lvs antenna; ir 0.188%; 154.72 mW); own checks: clock tree pass; hold buffers 0.80%; scan 12 of 12; flat setup -0.376 ns (62 ends) hold pass; trunk 9538 pieces on 715 of 716
profiler_handoff_vh,2026-12-26,c0cf3c4,profiler,make handoff-profiler NUM_CORES=6 HANDOFF_DIR=build/handoff_vh on run vh (the Makefile's eco3 folder holding its files),,,,,,,about 4 min; 12 files in its MANIFEST; trunk check FAIL as in the own checks
profiler_vh_drc,2026-12-26,c0cf3c4,profiler,signoff run --only drc -j 8 on run vh (the kit's extra rules left out as sign-off's release bar does),,,,,0,,3 of 3 decks pass in 832 s
profiler_antenna_vh,2026-12-26,c0cf3c4,profiler,the kit's antenna deck made stricter at run time on run vh's GDS with the lanes in it; klayout at 3 threads,,,,,,,24 min; 12 items over 200 and none over 220; worst 206.09 inside lane0 (74.57 126.5 um)
profiler_w,2026-12-26,a52c62c,profiler,trial on run v's floorplan: each engine's flight and launch registers with their gates (84 cells) moved to the centre of its control registers after global placement (ENGINE_ANCHOR=1); 8 threads; stopped in the tree stage,-2.91,-42.14,,,,,placement repair -2.91 ns TNS -42.14 (run v -0.52 and -2.32); engine 0's row start -1.76 ns after the repair (-5.65 before); legalized HPWL 4749699 um against 4171585 (+14%); not taken: the send logic stays by the arbiters where the placer had put it
ci_d0e4680,2026-12-26,d0e4680,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 on 4 cores beside other runs),,,,,,,5 of 5 in 9 min 7 s
ci_045cbbd,2026-12-26,045cbbd,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 on 4 cores beside a top placement),,,,,,,5 of 5 in 10 min 23 s
profiler_wf,2026-12-26,045cbbd,profiler,trial: each engine's 44 flight registers fixed above its lane before global placement (ENGINE_FLIGHT_ANCHOR=1) from run u's synthesis; 8 threads; stopped in the repair after the first global route,-1.80,-143.04,-0.55,160,,,placement repair -0.05 ns TNS -0.08 (run v -0.52 and -2.32); HPWL 4452258 um (+6.7%); first global route overflow 160 (Metal5 120 Metal3 38 Metal4 2) and 6770649 um against run v's 0 and 6073380; stopped at the close
profiler_wf2,2026-12-26,6480b15,profiler,trial wf continued: its global-route stage run again from its tree (flow/profiler/global_route.tcl; 8 threads; lowered priority once make signoff shared the cores),-3.15,-114.49,-0.42,488,,,first route as before (overflow 160 at -1.80 ns); the repair on it reached -0.076 ns; the second route overflowed by 488 (Metal5 326 Metal3 134 Metal4 17 Metal2 8 TopMetal1 3) with 7115832 um and read -3.96 ns before and -3.15 ns after antenna repair; worst path the result collector's phase into its output data through a 1.29 pF net; launch clock 3.64 ns against 1.54 at capture; 215 pins over the slew limit up to 5.74 ns; not taken
ci_5f395d5,2026-12-26,5f395d5,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 on 4 cores),,,,,,,5 of 5 in 10 min 38 s
profiler_us,2026-12-26,6480b15,profiler,closing round on vh with useful skew (first form: sg13g2_buf_4 only; no cell past the latest register by more than 0.2 ns); 6 threads; sign-off layout and timing,-0.114,-0.417,0.027,,0,,78 skew buffers; 5 hold buffers; 122 nets routed again to 0 violations; 7 endpoints miss; clock check insertion 2.779 ns and skew 0.563 ns late derated as on vh; runs/profiler_useful_skew.rst
profiler_us2,2026-12-26,6480b15,profiler,second round on us (0.25 ns past the latest unshifted register); 6 threads; sign-off layout and timing,-0.010,-0.027,0.052,,0,,4 skew buffers; 6 hold buffers; 20 nets; 3 endpoints miss; runs/profiler_useful_skew.rst
profiler_vs,2026-12-26,1d07a57,profiler,closing round on vh with useful skew as committed at 1d07a57; 8 threads; sign-off layout and timing,-0.011,-0.022,0.027,,0,,84 skew buffers; 10 hold buffers; 138 nets; 3 endpoints miss (engine 1 producing; engine 0 row_start[2]; engine 2 pushed[38]); clock check insertion 2.849 ns and skew 0.633 ns late derated; power 155.2 mW; runs/profiler_useful_skew.rst
profiler_vs2,2026-12-26,1d07a57,profiler,second round on vs at the same flow; 8 threads,,,,,0,,no cell had room within the bound; 1 hold buffer; 2 nets; not judged; runs/profiler_useful_skew.rst
profiler_vs3,2026-12-26,1d07a57+local changes,profiler,second round on vs with chains planned from sg13g2_buf_4 and sg13g2_buf_1 and an earlier chain replaced; 8 threads; sign-off layout and timing,-0.011,-0.018,0.052,,0,,row_start[2]'s 3 buffers replaced by 4; 1 hold buffer; 7 nets; 2 endpoints miss (engine 1 producing -0.0107 at its bound; engine 2 pushed[38] -0.0078); clock check 2.849 ns and 0.633 ns; runs/profiler_useful_skew.rst
profiler_vs3_full,2026-12-26,2f5d1f6,profiler,full sign-off of vs3 (signoff run signoff/profiler.toml -D variant=vs3 -D netlist=v -j 4; flow of 2f5d1f6 in the working tree),-0.011,-0.018,0.052,,0,1079200,29 checks pass (drc 3 of 3; lvs; bench; coverage; mutants; gatesim; rtl; equiv); slack open; record failed on the first pass's figures; 31 min at -j 4; own checks: clock tree PASS (2.849 ns; skew 0.633 ns late derated); hold buffers 0.81%; flat timing FAIL func slow -0.109 ns on 15 ends (12 from m_result_tready)
release_1_0,2026-12-26,6480b15,both,make signoff from a fresh clone with an empty build folder; 15 cores; stage threads pinned by scripts/make_signoff.sh,-0.182,-2.321,0.044,,0,1076278,3 h 43 min; lane SIGNOFF PASS (30 checks); top eco3 SIGNOFF FAIL (29 pass; slack open on setup 26 ends; record failed on the first pass's figures and recorded afterwards with --only ... --record); own checks: scan shift clock tree hold buffers four-state floorplan PASS; trunk FAIL at both levels; flat timing FAIL func slow -0.182 ns 37 ends; make handoff wrote both levels' views and failed on the trunk check; runs/release_1_0.rst
ci_2f5d1f6,2026-12-26,2f5d1f6,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 pinned to 4 cores),,,,,,,5 of 5 in 10 min 37 s
profiler_rs4,2026-12-26,2f5d1f6,profiler,the Makefile's eco4 round on release 1.0's eco3 (r1e3; R1's sign-off extraction); 8 threads,,,,,0,,31 skew buffers; 60 nets routed again; not judged on its own; runs/profiler_useful_skew.rst
profiler_rs5,2026-12-26,2f5d1f6,profiler,the Makefile's eco5 round on rs4; 8 threads; sign-off layout and timing,-0.006,-0.006,0.030,,0,1077000,3 skew buffers; 3 hold buffers; 20 nets; clocks FAIL: u_window_cutter/arbiter[0].address[1]/CLK 235 ps of slew at typical (a sg13g2_buf_1 at the end of its chain legalized 49 um away); not taken
profiler_rt4,2026-12-26,d334ea7+local changes,profiler,eco4 on r1e3 with a sg13g2_buf_4 always at the pin; 8 threads,,,,,0,,31 skew buffers; 60 nets; not judged on its own
profiler_rt5,2026-12-26,d334ea7+local changes,profiler,eco5 on rt4; 8 threads; sign-off layout and timing,-0.005,-0.005,0.053,,0,1077100,14 checks pass (clocks among them); 1 endpoint misses (arbiter[0] port[2] permit_landed into port[3] pending[2]); 3 skew buffers; 2 hold buffers; 18 nets; clock check insertion 3.010 ns and skew 0.604 ns late derated; hold buffers 0.71%; runs/profiler_useful_skew.rst
ci_d334ea7,2026-12-26,d334ea7,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 pinned to 4 cores),,,,,,,5 of 5 in 8 min 51 s
ci_7c43037_1,2026-12-26,7c43037,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 pinned to 4 cores),,,,,,,4 of 5 in 5 min 36 s: the top's mutants check stopped with prlimit: failed to execute .../test=windows.sh: Text file busy (its bench did not start)
ci_7c43037_2,2026-12-26,7c43037,both,CI again from a fresh clone at the same commit,,,,,,,5 of 5 in 13 min 7 s
profiler_antenna_r1,2026-12-26,ee8149c,profiler,the kit's antenna deck made stricter at run time (signoff help closing) on release 1.0's GDS (R1's eco3 with the lanes in it); klayout at 8 threads,,,,,,,24 min; 30 items over 200 and none over 220: the 12 inside lane0 as on vh (worst 206.09 at 74.57 126.5 um) and 18 at 200.72 at x 4373.34 um y 1032.7 to 1034.3 um on Metal2 to TopMetal2
profiler_rx5,2026-12-26,93dbe91+local changes,profiler,eco5 on rt4 with the useful-skew registers left out of the quarter means; 8 threads,,,,,,,stopped in detailed route: the means read as on rt5 (quarter 1 at 2.631 ns) and the same pads were planned; change not kept
profiler_ry5,2026-12-26,93dbe91,profiler,eco5 on rt4 with ECO_QUARTER_BALANCE=0 and ECO_SPINE_BALANCE=0; 8 threads; sign-off layout and timing,0.006,0.000,0.053,,0,,every check of layout and timing passes (slack: nothing fails under its pending row); 11 skew chains on engine 2 and 3 pushed flags; timed on the lane views of the flow's own extraction; runs/profiler_useful_skew.rst
flat_rt5,2026-12-26,93dbe91,both,scripts/flat_timing.tcl on rt5 (func slow only; TOP_SIGNOFF=build/signoff/profiler_rt5_nodrc),-0.193,-0.437,0.092,,,,FAIL: 5 ends; out of lane0 res_last into u_result_slice0/out_data[11] -0.193 ns where sign-off on the lane views reads +0.010 ns
lane_views_cmp,2026-12-26,93dbe91,lane,lane timing views written from sign-off's export and extraction at each corner (flow/handoff_views.tcl) against build/lane/views of the flow's 6_final.spef,,,,,,,slow arcs up to 0.197 ns slower (mean 0.040; res_data[11] 0.127 ns); typ identical; fast up to 0.061 ns faster
profiler_ry5_nv,2026-12-26,86058ce,profiler,sign-off layout and timing of ry5 with the lane views of sign-off's extraction (written by hand from the lane's sign-off export into build/lane/views as the Makefile's new rule writes them),-0.124,-0.173,0.053,,0,,3 endpoints miss: out of lane0 res_data[11] (-0.124 ns) res_data[12] and res_data[2] into u_result_slice0/out_data; every other check of layout and timing passes; flat timing of rt5 read the first at -0.193 ns
ci_86058ce,2026-12-26,86058ce,both,CI from a fresh clone with an empty HOME (.ci/run; NUM_CORES=4 pinned to 4 cores),,,,,,,5 of 5 in 11 min 9 s
profiler_ry5_nv2,2026-12-26,9143a1e,profiler,sign-off layout and timing of ry5 with the Makefile's lane views of commit 9143a1e (sign-off's extraction and the clock transition of 0.18/0.11/0.08 ns),-0.227,-0.684,0.053,,0,,7 endpoints miss out of lane0 into u_result_slice0/out_data (res_data[11] worst); flat timing reads that path at -0.184 ns: the views now read it 0.043 ns longer (lane0's pin sees 0.106 ns at slow against the views' 0.18 ns)
release_1_1_candidate,2026-12-26,4aba6cd,both,make signoff from a fresh clone (run R2; 3 h 27 min on 15 cores),-0.635,-0.818,0.031,,0,1078600,lane SIGNOFF PASS (30 checks; setup 0.299 hold 0.028); top eco5 SIGNOFF FAIL (27 passed; clocks electrical record failed; slack open): s_tile_tvalid into u_tile_input/s_tile_tready (two hold delay cells on the path; 1.30 ns of useful-skew chain on the sensor_clk port register; port skew 1.341 ns); 5 slew pins; flat func slow -0.632 (34 ends) with out of lane0 +0.055; own clock check skew 0.734 derated and 0.574 ns transition; no release declared; runs/release_1_1_candidate.rst
lane_trunk_t1,2026-12-26,4aba6cd,lane,trunk pass in the detailed route's session with the other nets special,,,,,0,,trunks routed to 0 violations; the router then stopped with a segmentation fault in dbITerm::setAccessPoint writing back access points of skipped pins; runs/lane_trunk_first.rst
lane_trunk_t2,2026-12-26,4aba6cd,lane,trunk passes with the other nets disconnected then the signals (trunks routed nets),,,,,0,,first pass 16 of 227 trunks off the rule (38 pieces); signals in the same session 60 times slower and stopped; in a session of their own 0 violations in 662 s but 74 of 223 trunks off the rule (426 pieces; 78 of 227 with diodes passed over)
lane_trunk_t3,2026-12-26,4aba6cd,lane,trunk rounds then the signals with the nets' wire type FIXED,,,,,0,,rounds 16 then 9 then 12 then 7 of 227 (15 pieces); after the signals 80 of 227 (450 pieces) and 81 (484) with an antenna round: the net's type does not hold them
lane_trunk_t5,2026-12-26,4aba6cd,lane,signals with the trunks special and their wires' paths FIXED,,,,,0,,0 router violations and 7 of 227 trunks off the rule (15 pieces); the router did not check signals against the fixed trunks in full
lane_trunk_t6,2026-12-26,4aba6cd,lane,as t5 then a route of the whole lane in the same session,,,,,0,,route of the whole lane 3460 then 0 violations; every trunk written back without its wire (227 unrouted) since the session still held them as special nets; the stage stopped
