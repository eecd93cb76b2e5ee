run,commit,stage,tracker_entries,cells,flops,clock_gates,cell_area_um2,core_um,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01,48422d4,synth,384,100695,22293,900,13861,,,,,,,,Yosys LVT at SS; cell area from the floorplan stage without macros
r01,48422d4,floorplan,384,100695,22293,900,15487,237.33x158.22,51.9,,,,,,cell area after the scan swap; 4007 um2 of macros on top
r01,48422d4,place,384,126704,22293,900,18180,237.33x158.22,59.1,-305.7,-402169,-17.2,0,not run,SS aged; placement parasitics; scan_en low; ideal clocks at 40 ps
r01,48422d4,place global route,384,126704,22293,900,18180,237.33x158.22,59.1,-330.7,-533796,-17.3,0,not run,same database with global-routing parasitics
r02,48422d4,place,384,111325,22293,900,17060,237.33x158.22,56.1,4.6,0.0,-17.1,0,not run,as r01 with timing-driven global placement; one thread
r02,48422d4,place global route,384,111325,22293,900,17060,237.33x158.22,56.1,-44.3,-18434,-16.9,0,not run,same database with global-routing parasitics
r03,5d8a250,synth,384,110910,22346,898,,,,,,,,,RTL with the first timing fixes; make place with the committed flow
r03,5d8a250,place,384,120034,22346,898,17818,243.00x162.00,55.4,3.5,0.0,-19.2,0,not run,timing-driven placement; 8 threads; floorplan check passes
r03,5d8a250,place global route,384,120034,22346,898,17818,243.00x162.00,55.4,-30.5,-1471,-19.0,0,not run,same database with global-routing parasitics
r02,415089c,cts,384,122691,22293,900,18447,237.33x158.22,60.2,-191.2,-230677,-291.0,,not run,own trunk and H-tree with tree-builder leaves; SS aged; placement parasitics; scan_en low; 229 ps skew between gated and free branches
r02,0973802,global route,384,122691,22293,900,18447,237.33x158.22,60.2,-254.4,,,0,not run,SS aged; global-routing parasitics; 1019755 um of wire; clock nets above the leaf buffers on M6 and M7 with double spacing; hold not read with scan_en low
r04,031f554,synth,384,104226,22346,898,,,,,,,,,RTL of a94c515; make place in a clean clone with .ci/run as CI runs it
r04,031f554,floorplan,384,104226,22346,898,15724,238.95x159.30,51.8,,,,,,cell area after the scan swap; 4007 um2 of macros on top
r04,031f554,place,384,115504,22346,898,17161,238.95x159.30,56.1,5.2,0.0,-17.0,0,not run,SS aged; placement parasitics; scan_en low; ideal clocks at 40 ps; early sign-off and floorplan check pass
r04,031f554,place global route,384,115504,22346,898,17161,238.95x159.30,56.1,-38.3,-7544,-16.9,0,not run,same database with global-routing parasitics
r05,782e3c8,synth,384,104226,22346,898,,,,,,,,,RTL of a94c515 (frozen); same netlist as r04
r05,782e3c8,floorplan,384,104226,22346,898,15724,238.95x159.30,51.8,,,,,,frozen outline: die 242.19x161.46 um; 4007 um2 of macros on top
r05,782e3c8,place,384,115320,22346,898,17148,238.95x159.30,56.0,1.8,0.0,-19.3,0,not run,scan_out buffered from the last flop; tie buffers removed; scan flush passes on place.odb
r05,782e3c8,place global route,384,115320,22346,898,17148,238.95x159.30,56.0,-36.5,-3217,-18.7,0,not run,same database with global-routing parasitics; 939086 um of wire
r05,33c0bd0,cts,384,,22346,898,,238.95x159.30,,-44.2,-5820,-124.0,,not run,balanced tree; sinks 452/464/476 ps (5 %/median/95 %); 18524 hold buffers; SS aged and FF in one session; placement parasitics; 3425 hold misses with FF alone
r05,90a6066,global route,384,,22346,898,,238.95x159.30,,-89.5,,,0,,global-routing parasitics; scan_en free; M6 and M7 not derated
r05,90a6066,route,384,148499,22346,898,,238.95x159.30,,,,,0,0,detailed route clean after 25 iterations (12 threads); no ECO round
r05,83ec13f,final,384,148499,22346,898,,238.95x159.30,,,,,0,,filled from the routed database (FILL_INPUT=route); 414242 fillers; GDS 199.8 MB
r05,66b2b38,signoff,384,148499,22346,898,20167,238.95x159.30,64.0,-56.7,-9840,-85.8,0,71,make signoff FILL_INPUT=route: SIGNOFF FAIL; hold -85.8 SS / -63.7 TT / -55.7 FF; IR 4.67 %; 71 M7.W.2 markers in 85 of 425 windows; 740 slew misses at SS; own clock_slew stopped (fixed in f1ed65c: 41 pins over 45 ps at SS) and clock_layers failed
r05,26063e6,eco,384,160651,22346,898,,238.95x159.30,,-12.1,,-72.7,,,repair on extracted parasitics (SS and FF in one session): 1177 Vt swaps and 11901 hold buffers; detailed route crashed (segmentation fault) in its first pass with 3 million violations; no database
r06,98ed08e,place,384,121133,22346,898,17318,238.95x159.30,56.0,1.8,0.0,-19.3,0,not run,grid with macro M5 straps at 1.08 um and four-column M6-to-M9 stacks; early sign-off and floorplan check pass
r06,98ed08e,place global route,384,121133,22346,898,17318,238.95x159.30,56.0,-36.9,-3275,-18.7,0,not run,same database with global-routing parasitics
r06,98ed08e,cts,384,155971,22346,898,,238.95x159.30,,-84.2,-11051,-105.7,,not run,hold repair in rounds: 18524 then 7472 buffers (budget reached); SS and FF in one session; one corner at a time (make corner-timing): SS setup -59.1 ps (306 misses) hold -47.1 ps (191); FF hold -37.5 ps (337 misses)
r07,36b08dd,place,384,,22346,898,21485,238.95x159.30,56.0,1.8,0.0,-2.4,0,not run,port buffers on every input and output (222 inputs); global placement a stage of its own; same placement as r06
r07,36b08dd,place global route,384,,22346,898,21485,238.95x159.30,56.0,-38.1,-3253,-1.0,0,not run,same database with global-routing parasitics
r07,a2c7acb,tree,384,,22346,2423,,238.95x159.30,,,,,,not run,own tree to the leaves: 8 stages; arrivals 321 / 334 / 353 ps (5 % / median / 95 %) at SS; 205 taps; 1525 cloned gates; chains by leaf net (2749 of 22338 links between leaf nets)
r07,66fbe63,cts,384,133453,22346,2423,,238.95x159.30,,-52.6,-1638,14.1,,not run,one corner at a time: SS setup -52.6 ps (147 misses) hold +14.1 ps; FF setup +147.3 ps hold +0.2 ps; hold buffers 1154 at inputs + 2233 + 5 on scan enable paths
r07,ec384c7,route,384,139078,22346,2423,,238.95x159.30,,-67.8,,,0,0,"repair on placement parasitics with margins (4703 slew buffers, 914 hold buffers) then global route; SS and FF in one session at global routing; detailed route clean in 36 minutes (12 threads)"
r07,9e3b084,signoff,384,133239,22346,2423,19431,238.95x159.30,,-40.5,,-13.6,0,0,make signoff FILL_INPUT=route SIGNOFF_ARGS=--record: SIGNOFF FAIL; open slack (setup -40.5 ps SS 57 endpoints; hold -3.9 ps FF func 7 endpoints and -13.6 ps FF shift at AXI inputs); electrical 160 pins at SS (worst 100 ps end-buffer inputs); IR 3.81 % / 4.00 %; drc and clocks pass; clock_slew 632 over; clock_layers 1423 pieces; slvt 1.87 %
r07,5f20824,eco,384,,22346,2423,,238.95x159.30,,,,,,,bound of 400 cells: 57 added (38 hold buffers) and 1760 nets marked; detailed route reached 4.4 million violations and crashed (exit 139); no database
r08,9e3b084,global route,384,,22346,2423,,238.95x159.30,,-66.1,,3.3,0,not run,trial: end buffers at the H-tree ends (at most four an end); arrivals 318 / 332 / 341 ps; 6 clock pins over 70 ps at global routing (r07: 27); not routed
r07,f3ac666,eco,384,,22346,2423,,238.95x159.30,,5.3,,4.6,,0,ECO round of three sessions on r07's routed database (trial beside the flow): SS setup -40.5 ps (57 endpoints) to +5.3 ps estimated with 20 cells; FF hold -19.2 ps (39 endpoints) to +4.6 ps extracted with 164 buffers; 828 nets rerouted; detailed route clean in 18.5 minutes (8 threads); not signed off
r09,cf21d21,tree,384,,22346,2385,,238.95x159.30,,,,,,not run,end buffers at the H-tree ends; AXI roots at group centres; arrivals 318 / 332 / 340 ps at SS; 2716 of 22338 links between leaf nets
r09,cf21d21,cts,384,133619,22346,2385,,238.95x159.30,,-111.6,-1583,4.3,,not run,SS and FF in one session; worst u_axi_regs.event_count[2][31]_reg; 3729 hold buffers
r09,cf21d21,global route,384,,22346,2385,,238.95x159.30,,-61.5,,8.3,0,not run,hold margin 15 ps (9213 endpoints; 4144 buffers; budget reached); M6 0.576 um straps outside the width table; stopped in detailed routing
r10,70faf0e,tree,384,,22346,2385,,238.95x159.30,,,,,,not run,BUFx12 end buffers (up to six an end); AXI roots halfway to their groups; arrivals 316 / 330 / 339 ps at SS; 2716 of 22338 links between leaf nets
r10,70faf0e,cts,384,133563,22346,2385,,238.95x159.30,,-21.2,-505,2.6,,not run,SS and FF in one session; 3647 hold buffers (1552 inputs + 2089 + 6 scan enable)
r10,70faf0e,route,384,138994,22346,2385,,238.95x159.30,,-55.4,,4.6,0,2,global-routing parasitics (SS and FF in one session); 4508 slew and 911 hold buffers; detailed route 36 minutes with 2 Lef58EolKeepOut markers
r10,b600a53,signoff,384,133155,22346,2385,19436,238.95x159.30,,-37.6,-1178,-2.4,0,2,make signoff FILL_INPUT=route SIGNOFF_ARGS=--record: SIGNOFF FAIL; setup 142 endpoints; hold 4 scan links at FF; 113 slew misses at SS; IR 1.66 / 1.52 %; drc and LVS pass; clock_slew 104 over (49.2 ps); clock_layers 1522
r10,67fbf02,eco,384,,22346,2385,,238.95x159.30,,-2.3,,,,92,SS session: setup -37.6 to -2.3 ps estimated with 36 cells; FF session 88 hold buffers; DRT-1231 on an unchanged SE pin; full second route ended with 92 violations; no database
r11,99ede20,eco,384,,22346,2385,,238.95x159.30,,5.8,,5.2,,0,ECO round on r10's routed database: SS session sized up 6 clock drivers and estimated setup -37.6 to +5.8 ps with 30 cells; FF session 40 hold buffers; 872 nets changed; whole design routed in detail along the kept global routes in a session of its own: no marker in 27 minutes; hold +5.2 ps at FF after extraction; 39 minutes in all
r11,99ede20,signoff,384,133225,22346,2385,19444,238.95x159.30,,2.9,0,2.0,0,0,make signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL; setup and hold met in every mode and corner (slack and routing failed only on stale pending rows); 68 slew misses at SS (worst 126.8 ps); IR 1.66 / 1.52 %; drc and LVS pass; clock_slew 128 over (worst 50.9 ps); clock_layers 1534 pieces
r11,974a56e,eco,384,,22346,2385,,238.95x159.30,,5.8,,,,107,trial of the round before commit 99ede20 (scripts not committed as run): routing only the changed nets stopped on DRT-1231 at u_tracker.buffer_header[514]_reg/SE; after removing the wires around it the route held 107 markers from its fifth pass to its 64th; a fresh-session route of the same placement stopped on the same pin; led to the full detailed route of commit 99ede20 (runs/r11.rst)
r12,2d790fd,eco,384,,22346,2385,,238.95x159.30,,5.0,,4.2,,2,ECO round on r10's routed database: SS session repaired transition with a 5 % margin before and after setup (84 buffers) and setup without buffer removal (estimate -37.6 to +5.0 ps); sized up 5 clock drivers and split 4 clock nets; FF session 69 hold buffers (hold -21.1 ps before); 162 cells; 1542 nets changed; whole design routed again: 2 end-of-line markers on M4 at u_retry_queue.u_north as in r10's route stage; hold +4.2 ps at FF after extraction
r12,2d790fd,signoff,384,133317,22346,2385,19457,238.95x159.30,,-0.5,-0.8,2.4,0,2,make signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL; setup -0.5 ps at SS func on 2 endpoints; hold +2.4 ps; 19 slew misses at SS (worst 72.6 ps) and none at TT or FF; 2 router markers; IR 1.66 / 1.52 %; drc and LVS pass; clock_slew PASS (worst 44.6 ps); clock_layers 1508 pieces
r12,,clock-first trial,384,,22346,2385,,238.95x159.30,,,,,,,trials on r11's eco_placed.odb (scripts not committed): the 297 clock nets above the leaf drivers routed alone with M2 to M5 blocked outside their cells gave 6549 violations after the first 15-minute pass and the router crashed (signal 11) writing access points back; with M6 and M7 as the only routing layers DRT-0255; no routed database (runs/r12.rst)
r12,,clean-up trial,384,,22346,2385,,238.95x159.30,,,,,,2,trial on r12's ECO database: wires of 41 nets within 1 um of the two markers removed and routed again; DRT-1231 on a scan enable pin far from the markers; a second round (279 nets) stopped after 20 minutes in pin access; a second trial routing only rdata[36] (the one wire among the nets that the markers name) stopped on DRT-1231 at the same pin; no stage kept (runs/r12.rst)
r13,62aeff9,eco,384,,22346,2385,,238.95x159.30,,10.3,,4.0,,0,ECO round on r10's routed database with a 10 % transition margin (186 buffers) and a 10 ps setup margin with a second setup pass (estimate -37.6 to +10.3 ps); same clock sizing and splits as r12; 69 hold buffers; 266 cells; 2800 nets changed; whole design routed again: no marker after 9 passes; hold +4.0 ps at FF after extraction
r13,62aeff9,signoff,384,133421,22346,2385,19469,238.95x159.30,,-0.3,-0.3,1.6,0,0,make signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL (failed: slack; open: electrical); setup -0.3 ps at SS func on 1 endpoint; hold +1.6 ps; 20 slew misses at SS and 4 at TT and FF (worst 98.1 ps on scan_enable_branch_7_net); routing clean; IR 1.66 / 1.52 %; drc and LVS pass; clock_slew PASS (worst 44.6 ps); clock_layers 1522 pieces
r13,,clock-first trial,384,,22346,2385,,238.95x159.30,,,,,,,trial on r13's eco_placed.odb (scripts not committed): first pass of the 297 clock nets above the leaf drivers with M2 to M5 blocked outside their cells and the other nets left unrouted: 6558 violations (5123 against the blockage); scripts/clock_layers on that database passed (301 nets; 10418 um on M6 and M7; none below M6); the route of the whole design that followed ran its first pass for 37 minutes on eight threads without a progress line and was stopped (runs/r13.rst)
r14,3ccb809,eco_vt,384,,22346,2385,,238.95x159.30,,4.3,,4.0,,0,threshold swaps on r13's routed ECO database and its own extraction (no new wire): 5 drivers to SL for transition and 3 cells for setup; setup -0.3 to +4.3 ps at SS; pins over 70 ps at SS 20 to 4 (all on scan_enable_branch_7_net); hold +4.0 ps at FF unchanged
r14,3ccb809,signoff,384,133421,22346,2385,19469,238.95x159.30,,4.3,0,1.6,0,0,make signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL (failed: slack only on its stale pending row; open: electrical); setup +4.3 ps; hold +1.6 ps; 4 slew misses at SS / TT / FF on scan_enable_branch_7_net (worst 93.4 ps); routing clean; IR 1.66 / 1.52 %; drc and LVS pass; clock_slew PASS; clock_layers 1522 pieces
r14,,split trial,384,,22346,2385,,238.95x159.30,,-0.3,,,,0,trials on r13's eco.odb (scripts not committed): scan_enable_branch_7_net split by a copy of its driver and only the changed nets routed among the unchanged wires; DRT-1231 at u_response.queue_entry[191]_reg/SE with 8 and 12 threads; after the retry 10 markers held for 60 passes; removing the wires of the nets that they name and routing again left no marker; the halves read at most 46.5 ps at SS
r15,60c5352,eco,384,,22346,2385,,238.95x159.30,,10.3,,4.0,,0,the ECO round's first sessions again on r10's routed database after the procs moved to flow/eco_procs.tcl: r13's figures exactly (5 clock drivers sized up; 4 clock nets split; 266 cells; 2800 nets; hold +4.0 ps at FF; no marker)
r15,e1a4826,eco_split,384,,22346,2385,,238.95x159.30,,,,,,10,first form of the stage: marker rounds within the route session repeated the same 10 markers; stopped in its second round
r15,60c5352,eco_split,384,,22346,2385,,238.95x159.30,,-0.3,,,,0,scan_enable_branch_7_net (98.0 ps; 93.4 ps with its driver in SL) split in two; 3 nets changed; DRT-1231 retry at u_response.queue_entry[191]_reg/SE (203 nets); 10 markers held; a fresh session routing the 10 marker nets again left none; 216 nets routed in all
r15,60c5352,eco_vt,384,,22346,2385,,238.95x159.30,,4.3,,4.0,,0,4 drivers to SL for transition and 3 cells for setup on eco_split's extraction: setup -0.3 to +4.3 ps at SS; pins over 70 ps 12 to 0; hold +4.0 ps at FF unchanged
r15,60c5352,signoff,384,133422,22346,2385,19469,238.95x159.30,,4.3,0,1.5,0,0,make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS (28 passed); setup +4.3 ps; hold +1.5 ps; no slew miss; routing clean; IR 1.66 / 1.52 %; drc and LVS pass; clock_slew PASS; clock_layers 1522 pieces; a first sign-off of the same database failed only on the stale electrical pending row
r16,,clock islands trial,384,,22346,2385,,238.95x159.30,,,,,,130,trial on r15's eco_vt.odb (script not committed): the 301 clock nets above the leaf drivers routed alone with M2 to M5 blocked outside each cell's outline grown by 0.3 um; 700 pieces below M6 (577 between neighbouring cells whose grown outlines touch) against r15's 1522 (runs/r16.rst a1)
r16,,clock islands trial,384,,22346,2385,,238.95x159.30,,,,,,564,trial as a1 with islands cut halfway between neighbouring cells less a 4 nm moat: 67 pieces below M6 (20 across the moat) (runs/r16.rst a2)
r16,83d1d97,clock islands,384,,22346,2385,,238.95x159.30,,,,,,1002,make clock-islands on r15's eco_vt.odb (40 nm moat; 8 passes; 12 threads): 61 pieces below M6 (37 of the 51 wire pieces within 0.4 um of an M6 strap pair); 1002 violations (636 against the blockage; 344 clock wires against the M6 straps); no timing run (runs/r16.rst)
r16,,clock islands move trial,384,,22346,2385,,238.95x159.30,,,,,,11395,trials on r15's eco_vt.odb: island-routed clock wires put among the other nets' wires; as regular wires 4087 then 4081 violations and DRT-1231 at u_link_ingress.entry_tag[3192]_reg/D; as fixed special wiring 5724 then 5717 and DRT-1231 at the same pin; after the retry 11755 and 11395 and DRT-1231 at u_dispatch.queue_slot[613]_reg/SE; stopped; blockages cut back from the kept wires gave 195457 violations in the first pass; stopped (runs/r16.rst b1 c1 d1)
r16,83d1d97,clock islands move,384,,22346,2385,,238.95x159.30,,,,,,25999,make clock-islands-move on the database of make clock-islands: 5942 then 5928 violations and DRT-1231 at u_link_ingress.entry_tag[3192]_reg/D; after retries 12205 / 11801 then 18542 / 17635 then 25999 after the first pass of the third retry; stopped (runs/r16.rst)
r16,71ef5d6,clock islands,384,,22346,2385,,238.95x159.30,,,,,,1025,make clock-islands ISLANDS_KEEP_PINS=1 (M2 blocked over the 60363 other signal pins inside the islands): 43 pieces below M6; then make clock-islands-move on it: 5657 then 5649 violations and DRT-1231 at u_link_ingress.entry_tag[3192]_reg/D; stopped (runs/r16.rst)
r18,cb3f83f,signoff,384,133422,22346,2385,19469,238.95x159.30,,4.3,0,1.5,0,0,make signoff SIGNOFF_ARGS=--record on a clean clone with an empty build/ and HOME: every database from synthesis to final identical to r10 and r15; SIGNOFF PASS (28 passed) with r15's recorded figures; clock_layers 1522 pieces; views-check PASS in four modes (runs/r18.rst)
r17,58ef4f7,clock islands first,384,,22346,2385,,238.95x159.30,,,,,0,,trial on r10's global_route.odb: 225 of 3035 clock cells moved out of the rows under the M6 strap pairs (2.48 um at most); global routes without overflow; island pass in the same session as the pin access ran without its blockages (the router had read the design already): 1371 pieces below M6 (runs/r17.rst)
r17,58ef4f7,clock islands pass,384,,22346,2385,,238.95x159.30,,,,,,615,make clock-islands-pass in a session of its own (5 threads; 60591 access points of other pins kept free): 29 pieces below M6 against r16's 61 and r15's 1522; 615 violations (544 against the blockages; 55 at the supply; 15 at other pins; 1 between clock nets) (runs/r17.rst)
r17,40545c0,clock islands signals,384,,22346,2385,,238.95x159.30,,,,,0,0,make clock-islands-signals (8 threads): the signal nets routed round the island wires held as special wiring with no violation after 8 iterations and every pin accessed; 29 pieces below M6 in the routed database; the first session stopped on DRT-0300 at write-back and the committed form drops the earlier access points (runs/r17.rst)
r20,cf084e0,place,384,,22346,,,238.95x159.30,,1.6,0,,0,,trial A: global_placement -timing_driven_net_reweight_overflow {20}: global placement 1036 s (r18 1014 s); repair at placement from -129.6 ps; global route WNS -50.5 ps TNS -10565 ps (runs/r20.rst)
r20,cf084e0,place,384,,22346,,,238.95x159.30,,1.7,0,,0,,trial B: -timing_driven_net_reweight_overflow {40 20}: 1111 s; repair from -115.0 ps; global route WNS -25.0 ps TNS -3410 ps (runs/r20.rst)
r20,cf084e0,place,384,,22346,,,238.95x159.30,,1.1,0,,0,,trial C: -timing_driven_net_reweight_overflow {30}: 1006 s; repair from -191.8 ps; global route WNS -65.4 ps TNS -26140 ps (runs/r20.rst)
r20,cf084e0,place,384,,22346,,,238.95x159.30,,-478,,,,,trial D: global placement without -timing_driven: 53 s; repair at placement from -899.3 ps after 27589 buffers; stopped at -478 ps after 660 iterations (runs/r20.rst)
r19,d5b1c63,clock islands pass,384,,22346,2385,,238.95x159.30,,,,,,582,make clock-islands-r19 on r17's moved placement (12 threads) with the gap of each M6 strap pair blocked: 30 pieces below M6; 43 real violations (26 supply; 16 other pins; 1 between clock nets) against r17's 71; the rest against the islands (runs/r19.rst)
r19,d5b1c63,clock islands signals,384,,22346,2385,,238.95x159.30,,,,,0,0,signal nets round the fixed island wires: none after 8 iterations; 30 pieces below M6 (runs/r19.rst)
r19,d5b1c63,clock islands repair,384,,22346,2385,,238.95x159.30,,,,,,764,make clock-islands-repair: the routed database again with every wire regular: DRT-1231 at u_dispatch.queue_slot[1514]_reg/SE; after the retry 1048 then 764 violations then DRT-1231 at two more pins; stopped (runs/r19.rst)
r19,d5b1c63,clock islands clock repair,384,,22346,2385,,238.95x159.30,,,,,,0,make clock-islands-r19-repair: the island wires mended without the islands' blockages before any signal net: 47 violations then none after 6 passes; 76 pieces below M6 (runs/r19.rst)
r19,d5b1c63,clock islands signals,384,,22346,2385,,238.95x159.30,,,,,0,0,signal nets round the mended wires: none after 7 iterations; 76 pieces; sign-off --only routing drc lvs on the filled database: LVS passes; 116 corner-spacing violations (M2 7; M3 105; M4 4) between clock and signal wires; deck M2.S.6 3 and M3.S.6 22 on 85 of 425 windows (runs/r19.rst)
r19,12eb31b,clock islands signals,384,,22346,2385,,238.95x159.30,,,,,0,4,make clock-islands-r19-corners: signal nets round the mended wires with each special box below M6 grown by its corner spacing: 4 violations left after 64 iterations; 76 pieces; sign-off --only routing drc lvs: deck passes on its 85 windows; no corner-spacing violation; 2 shorts on M2 (_071912_ and clock_end_40_net; _089901_ and clock_tap_20_net) (runs/r19.rst)
r21,e7770ce,clock islands move,384,,22346,2385,,238.95x159.30,,-52.4,-4993,3.7,0,,make clock-islands-r21: 2040 of 3035 clock cells moved 0.15 um clear of the M6 strap pairs; 0.64 um apart; two sites from other cells; largest 6.86 um; global routes 1086571 um; timing at global routing by a scratch session against -55.4 ps on the route stage's placement (runs/r21.rst)
r21,e7770ce,clock islands pass,384,,22346,2385,,238.95x159.30,,,,,,15,island pass with M4 and M5 open round the clock pins: 15 violations (13 M5 spacings to the supply); 16 pieces below M6; the first form with whole islands and the cells in name order: 18 violations and 43 pieces (runs/r21.rst)
r21,e7770ce,clock islands signals,384,,22346,2385,,238.95x159.30,,,,,0,1,signal nets round the island wires with the corner growth kept still beside other pins: 1 marker after 49 iterations; no short; 16 pieces (runs/r21.rst)
r21,434c389,clock islands pass,384,,22346,2385,,238.95x159.30,,,,,,0,make clock-islands-r21c: pass over whole islands on the same move: no violation; 26 pieces; all jogs of M6 wires through other clock cells' islands; blocked and mended: no violation and 17 pieces (runs/r21.rst)
r22,f718a95,eco,384,,22346,2385,,238.95x159.30,,-30.1,-283,-18.7,,,ECO round on r21's route with the island wires held: 286 held; the clock transition repair split 4 nets above the leaf drivers; their loads found no access beside the held stacks; 4 nets unrouted and the stage stopped (runs/r22.rst)
r22,f718a95,signoff,384,,22346,2385,,238.95x159.30,,-30.1,-283,-1.0,,,sign-off of r21's route without the ECO round: SIGNOFF FAIL 24 passed; LVS IR power clocks pass; routing 14 M3 corner and 13 M5 supply spacings; drc M3.S.6 8; slack and electrical as before the round; clock_layers 16 pieces; clock_slew 48 pins over (runs/r22.rst)
r21,434c389,clock islands signals,384,,22346,2385,,238.95x159.30,,,,,0,0,make clock-islands-r21c-mend: signal nets round the mended wires with the corner growth in full: no violation after 33 iterations; 17 pieces; sign-off --only routing drc lvs on the filled database: all pass (runs/r21.rst)
r21,434c389,clock islands mend,384,,22346,2385,,238.95x159.30,,,,,,0,second mending round (make clock-islands-r21c-mend2; run by hand at three threads): 13 jog wires blocked; no violation; 2 pieces on the clock nets alone (runs/r21.rst)
r21,2db0860,clock islands mend,384,,22346,2385,,238.95x159.30,,,,,,0,third mending round (make clock-islands-r21c-mend3): the 2 jogs blocked; no violation; 11 pieces on clock_end_69_net and clock_end_73_net where they cross the H-tree branch at y = 21 um (runs/r21.rst)
r23,d98193d,route,384,,22346,2385,,238.95x159.30,,-55.4,,,,0,make signoff CLOCK_ISLANDS=1 route stage: island pass 26 pieces; mending rounds 7 4 3 3 then 17 6 3 0 after the routed clock repair (5 splits and 2 gate size-ups); no piece below M6 on route.odb; LVS passes on it filled; ECO round and sign-off and the routing and drc results lost with the machine (runs/r23.rst)
r24,5413398,route,384,,22346,2385,,238.95x159.30,,,,,,,make signoff CLOCK_ISLANDS=1 from synthesis: clock repair on the global routes split 8 nets and sized up 2 leaf buffers; island pass 13 pieces; mending rounds 6 2 1 1 (one jog walking one M5 track a round); about 24 minutes a routing session; signal route stopped by hand in its third iteration (runs/r24.rst)
r24,5413398,clock islands mend,384,,22346,2385,,238.95x159.30,,,,,,19,trial on r24's fourth round: each net whose jog came back blocked over the span of its jogs and 1 um beyond; 19 violations against other clock nets' access stacks after 8 iterations; stopped (runs/r24.rst)
r24,5413398,clock islands mend,384,,22346,2385,,238.95x159.30,,,,,,0,trial on r24's fourth round: the last round's access points kept and the router's pin access skipped; 16.5 minutes against 24; no marker; clock_layers PASS (305 nets and none below M6) (runs/r24.rst)
r25,67193cc,synth,384,104100,22385,899,14117.5,,,,,,,,escalation change (design review R23 and R24); cell area from the floorplan stage without macros
r25,67193cc,floorplan,384,104100,22385,899,14117.5,238.95x159.30,51.9,,,,,,outline unchanged; 1631.9 um2 added by the scan swap
r25,67193cc,place,384,,22385,,,238.95x159.30,,3.3,0,-0.9,,,repair at placement; global routes -37.8 ps TNS -2045 ps
r25,67193cc,cts,384,133540,22385,,,238.95x159.30,,-60.4,-1531,4.9,,not run,arrivals 316.9 / 330.0 / 339.2 ps at SS at the tree stage; 3791 hold buffers (1730 + 2061)
r25,67193cc,route,384,139356,22385,,,238.95x159.30,,-90.7,,,0,0,global-routing parasitics; 4829 slew and 961 hold buffers; detailed route about 35 minutes
r25,67193cc,eco,384,,22385,,,238.95x159.30,,10.4,,4.4,,0,SS session: setup -66.4 ps on 313 endpoints to +10.4 ps estimated (6 clock drivers sized up; 4 clock nets split; 196 cells); FF session 365 cells; hold -25.4 to +4.4 ps; full route no marker
r25,67193cc,eco_split,384,,22385,,,238.95x159.30,,,,,,0,no net to split
r25,67193cc,eco_vt,384,,22385,,,238.95x159.30,,3.1,,4.4,,0,on eco's extraction setup -15.4 ps on 53 endpoints and 14 pins over 70 ps; 10 swaps to SL; setup +3.1 ps; no pin over; hold +4.4 ps at FF
r25,67193cc,signoff,384,133882,22385,,19500.7,238.95x159.30,,3.1,0,0.3,0,0,make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS (28 passed); setup +3.1 ps; hold +0.3 ps; IR 1.66 / 1.52 %; power 94.7 mW; clock_slew FAIL 45.6 ps at clock_axi_root_2/A at SS; clock_layers 1455 pieces (runs/r25.rst)
r26,27089f9,eco_vt,384,,22385,,,238.95x159.30,,3.1,,4.4,,0,r25's eco_split database: the 10 swaps of r25 and the AXI clock gate u_axi_clk_gate.u_icg to SL; hold +4.4 ps at FF with them
r26,27089f9,signoff,384,133882,22385,,19500.7,238.95x159.30,,3.1,0,0.5,0,0,make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS (28 passed); setup +3.1 ps; hold +0.5 ps; clock_slew PASS 43.0 ps; clock_layers 1455 pieces (runs/r26.rst)
r27,6aa7006,synth,384,105131,22397,899,14175.6,,,,,,,,escalation mend for commits and drops (design review R25); cell area from the floorplan stage without macros
r27,6aa7006,floorplan,384,105131,22397,899,14175.6,238.95x159.30,52.1,,,,,,outline kept from RTL freeze; 1632.7 um2 added by the scan swap
r27,6aa7006,place,384,,22397,,,238.95x159.30,,4.1,0,-0.3,,,repair at placement; global routes -39.7 ps TNS -1975 ps
r27,6aa7006,cts,384,134518,22397,,,238.95x159.30,,-23.7,,4.6,,not run,arrivals 318.5 / 329.5 / 338.2 ps at SS at the tree stage; 3655 hold buffers (1703 + 1947 + 5)
r27,6aa7006,route,384,140250,22397,,,238.95x159.30,,-54.8,,,0,0,global-routing parasitics; 931 hold buffers
r27,6aa7006,eco,384,,22397,,,238.95x159.30,,10.1,,4.3,,0,SS session: setup -30.8 ps on 197 endpoints to +10.1 ps estimated (7 clock drivers sized up; 170 cells); FF session 176 cells; hold +1.3 to +4.3 ps; full route no marker
r27,6aa7006,eco_vt,384,,22397,,,238.95x159.30,,2.5,,4.3,,0,first pass: no net split; 8 swaps to SL; setup +2.5 ps; 6 pins still over 70 ps (124.1 ps at _184365_/ENA)
r27,c0928e0,eco_split,384,,22397,,,238.95x159.30,,,,,,0,_102695_ AND3x1 to AND3x4; BUFx6f after _102614_; 6 nets routed again; no marker
r27,c0928e0,eco_vt,384,,22397,,,238.95x159.30,,2.5,,4.3,,0,6 swaps to SL; setup +2.5 ps; no pin over; hold +4.3 ps at FF
r27,c0928e0,signoff,384,134588,22397,,19534.3,238.95x159.30,,2.5,0,4.3,0,0,make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS (27 passed); setup +2.5 ps; hold +4.3 ps; IR 1.66 / 1.52 %; power 94.6 mW; clock_slew PASS 42.0 ps; clock_layers 1478 pieces (runs/r27.rst)
r28,fcdfd20,eco_vt,384,,22397,,,238.95x159.30,,2.5,,4.3,,0,make final views from synthesis on a new machine; every stage figure as r27; sign-off not finished (runs/r28.rst)
