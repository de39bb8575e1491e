run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
synth-1,adcb903,dsc_slice,synthesis,,,,,,,stock synth and abc -D 1000: 48-bit adds and products near 1 ns before placement
place-1,ec3189c,dsc_slice,placement,15.4,0.0,-14.7,,,4056.7,ideal clocks; hold at FF before the clock tree
place-1,ec3189c,dsc_top,placement,1.5,0.0,-11.8,,,2765.8,ideal clocks; slice views from its placed database
synth-2,f42ab02,dsc_slice,synthesis,,,,,,,INTERP_TAPS 4: 27753 cells; INTERP_TAPS 3: 23758 cells (5971 um2 with banks)
route-1,c1f99be,dsc_slice,GDS and sign-off,11.7,0.0,9.4,0,0,4357.4,sign-off figures in both modes; fails only structure (reg_rdata and reg_wdata bits 31 to 21) and record
route-1,7871b54,dsc_top,global route (detailed route stopped),-50.4,-50.4,3.6,0,8,3367.0,slices on routed views; clk skew 232 ps at SS; detailed route stopped at 8 violations after 6 iterations; scan shift passes on the global-route netlist
route-2,d4e141e,dsc_top,GDS and sign-off,-5.5,-6.1,5.3,0,0,3104.8,"gates balanced, scan lanes by clock gate; sign-off open on slack, electrical, clocks, ir, equiv, rtl; flat timing -399.9 setup and -9.0 hold; scan shift passes"
route-3,33ac2ed,dsc_top,GDS and sign-off,28.3,0.0,1.8,0,0,3135.0,"slice views with wires, registers delayed to the slices, scan segments after u_slice_5, 5 um mesh and bump pads, Vt-swap ECO (d54ace1); sign-off open on ir only (2.45 VDD, 9.07 VSS); flat hold -5.2 at FF; scan shift passes"
route-2,ef7b090,dsc_slice,GDS and sign-off,9.5,0.0,7.4,0,0,4491.3,"sequencer change (3430bbb), hold round to 6 ps, ECO 0 swaps; sign-off fails only rtl (queue registers named as double-width words), recorded"
route-4,ef7b090,dsc_top,global route (stopped),-52.8,,-320.8,0,,,"slice route-2 views, grid ties and 0.54 um grid halo, flow hold margin at slice pins; clock nets to a channel clock gate detoured on M2/M3 (424 ps at FF); stopped before detailed route"
route-3,84f32a0,dsc_slice,GDS and sign-off,23.0,0.0,6.9,0,0,4529.9,"memories mapped before synth (be78e32), hold round to 6 ps with 3 buffers, ECO 0 swaps; SIGNOFF PASS, recorded"
route-5,84f32a0,dsc_top,GDS and sign-off,39.3,0.0,0.9,0,0,3098.5,"slice route-3 views, GRT adjustment 20% (6 extra iterations), grid ties, hold margin at slice pins, ECO 1 swap; sign-off fails electrical (24 pins over 320 ps slew at SS), IR 1.69%; flat hold -43.0 ps at SS out of the slices; scan shift passes"
route-6,add9bf2,dsc_top,global route (stopped),-569.3,-7967.8,-398.5,0,,3258.9,"views with early arcs (view check 0.0 ps at SS TT FF), flow slew target 250 ps; 34 extra GRT iterations, congestion at the mouth of the u_slice_1/u_slice_2 channel; after repair -899.0 ps setup, below the -20 ps floor"
route-7,3cfc8a2,dsc_top,GDS (sign-off unfinished),57.9,0.0,5.8,0,0,3184.1,"GRT at 15% (10 extra iterations); DRT 12,024 to 0; ECO 14 clock-driver swaps, 3 pins over 320 ps slew at SS; sign-off stopped in DRC, all else pass but electrical; flat hold +6.9 ps at FF, +15.1 ps out of the slices, clock slew 112.3 ps at 47 clock network pins; scan shift clean"
final-route-1,e584bde,dsc_slice_final,GDS and sign-off,8.7,0.0,5.2,0,0,5010.4,"final RTL in the floorplan database of slice route-3, 57.9% planned utilization; GRT -20.2 ps after repair, under the -20 ps floor, run again with a -30 ps floor; DRT 8,141 to 0; hold round 9 buffers; ECO 2 clock-driver swaps; sign-off fails clocks (14 pins, 76.0 ps at TT, leaf buffer 45 um from its flops), mutants (80%) and record; IR 0.70%; 4 threads"
route-8,5078642,dsc_top,GDS and sign-off,16.5,0.0,2.3,0,0,3204.9,"slice ECO with clock-driver swaps (g_store[2] gate to L); top CTS with 10 relays and 10 driver copies; GRT 12 extra iterations; DRT 12,675 to 0 in 2 h 14 min; ECO slew by Vt swaps (0 pins over 320 ps), 6 clock-driver swaps, hold swaps on flops; SIGNOFF PASS at both levels; flat fails on clock slew only (13 of 33,952 pins, 96.2 ps); scan shift clean"
final-route-2,b679034,dsc_slice_final,GDS and sign-off,1.7,0.0,6.3,0,0,5011.3,"clock stage wrapped by cts_final.tcl, 10 leaf buffers moved 27.6 to 45.0 um to their registers; GRT -25.6 ps after repair (floor -30); DRT 8,450 to 0 in 57 min; hold round 72 nets; ECO 1 swap, no clock pin over 60 ps; SIGNOFF PASS (29 checks, frozen outline, pins and pin order); scan shift clean; 4 threads"
final-top-1,4a6c6dd,dsc_top_final,GDS and sign-off,16.5,0.0,2.3,0,0,3204.9,"route-8 top read from its DEF with the final slice abstract; ECO against final views (1 clock swap); final top cases; sign-off fails mutants alone (80%, 24 of 30; rate tracking never enabled at the top), 29 checks pass; flat setup +1.7 ps, hold +2.3 ps, +7.9 ps out of the slices, clock slew 12 of 37,084 pins over 60 ps; scan shift clean"
final-top-2,984f35a,dsc_top_final,GDS and sign-off,16.5,0.0,2.3,0,0,3204.9,"make final-top rebuilt final-route-2 and final-top-1 byte for byte; top cases with RATE_TRACK at 1 (workload, resets, reassign, short_stalls); first sign-off failed levels on a re-streamed slice GDS, GDS now streamed without dates; SIGNOFF PASS (30 checks), mutants 87 %/95 %; base slice, final slice and base top signed off again on the new GDS (PASS); flat fails on clock slew only (12 of 37,084 pins); scan shift clean"
route-9,22c8f8b,dsc_top,"GDS (trial, not in the flow)",60.2,0.0,0.7,0,0,3197.5,"worktree of 22c8f8b with runs/top_route9_cts.diff: driver copies beside their drivers, relays on far sides (21 relays, 10 copies); 10 threads; GRT 16 extra iterations; DRT 12,551 to 0 in 9 iterations, 2 h 30 min; ECO 2 swaps; top clock network pins over 60 ps at SS 13 to 3 (worst 67.5 ps, far loads of two relays); sign-off fails record alone (figures differ from route-8's recorded ones), 28 pass; flat fails on clock slew alone (3 of 33,963 at SS, 1 at TT and FF), hold +0.7 ps at FF, edge +15.2/+42.5 ps"
signoff-all-1,2667cd3,all,make signoff from an empty build folder,16.5,0.0,2.3,0,0,3204.9,"fresh clone, empty build/: part 1 at db32818 built base slice, base top and final slice and signed off both slices, stopped at the final top's ECO (no reports folder); part 2 at 2667cd3 in the same build: 27 of 29 steps pass, flat timing fails on clock slew at both revisions; SIGNOFF PASS at all four levels; all four databases byte-equal to route-3, route-8, final-route-2 and final-top-2; about 3 h 50 min from empty"
route-10,c0a7f41,dsc_top,"GDS (trial, not in the flow)",60.0,0.0,3.7,0,0,3232.4,"worktree of c0a7f41 with runs/top_route10_cts.diff from route-8's placement: distance rule at one span, tree sized on global routes, largest buffers split (68 relays, 38 copies); CTS and GRT 4 threads (CTS equal on 6), DRT 12,439 to 0 in 9 iterations, 1 h 47 min on 6 threads; ECO 0 swaps; sign-off fails record alone (28 pass); flat timing PASSES (clock network pins at most 58.2 ps at SS, hold +3.7 ps, edge +17.9/+11.1 ps at FF); final top on it fails slack (hold -1.7 ps at FF, one endpoint)"
route-11,dd62630,dsc_top,GDS and sign-off,51.6,0.0,2.7,0,0,3210.3,"route-10's clock stage in the flow; clock tree, global route and ECO stages timed with both revisions' slice views (corners ss_final and ff_final); synthesis to placement byte-equal to route-8; clock stage 55 min, 962 hold buffers; GRT 14 extra iterations, +71.3/+7.1 ps after repair (+5.3 ps with the final views); DRT 11,948 to 0 in 9 iterations, 1 h 49 min on 8 threads; ECO 0 swaps; SIGNOFF PASS (29 checks), port skew 54.4 ps, 196.1 mW; flat timing PASSES (clock network pins at most 58.2 ps at SS, hold +2.6 ps at FF, edge +30.5/+11.8 ps at FF); IR 2.376 %, 1.646 % at the slice pins' far ends; scan shift clean"
final-top-3,dd62630,dsc_top_final,GDS and sign-off,51.6,0.0,2.7,0,0,3210.3,"make final-top on route-11: ECO 0 swaps, hold +2.7 ps at FF on the final views before and after (route-10: -10.2 ps before); SIGNOFF PASS (30 checks), 199.0 mW; flat timing PASSES (setup +1.7 ps, the final slice's own; hold +2.6 ps at FF, edge +20.0/+10.7 ps at FF; clock network pins at most 58.6 ps at SS of 37,170); IR 2.415 %, 1.738 % at the slice pins' far ends; scan shift clean (3,978 cycles)"
signoff-all-2,4ec75f5,all,"release 1.0: SIGNOFF_RELEASE=1 make signoff from a clean checkout",51.6,0.0,2.7,0,0,3210.3,"fresh clone of 4ec75f5 (flow of dd62630) beside the locked limits, empty build/: 32 of 32 steps pass; SIGNOFF PASS with --release at all four levels (29, 30, 30 and 31 checks, lock and record passing); flat timing passes on both revisions; every database, GDS, DEF and SPEF equal to route-3, route-11, final-route-2 and final-top-3 (final slice odb bytes from 6_grt on differ, guides, DEF, SPEF and GDS equal); 6 h 15 min"
slice-eco-1,aefe96b,dsc_slice_1_1,"functional ECO of the 1.0 slice, GDS and sign-off",15.7,0.0,6.4,0,0,4541.8,"make slice-1.1 with the ECO flow of a41b426 before its new-cell repair (uncommitted then): 30 of 8,474 endpoints changed, 93 cells removed, 201 added, 348 nets routed, 99.69 % of cells and 96.82 % of wire kept; repair stage -166.5 to +15.7 ps with 14 Vt swaps; 28 min on 8 threads; sign-off 29 checks pass, record fails (no row); flat timing of the base 1.1 top passes (hold +2.6 ps, edge +12.0 ps at FF)"
final-slice-eco-1,aefe96b,dsc_slice_final_1_1,"functional ECO of the 1.0 final slice, GDS and sign-off",-169.8,-2542.5,6.3,0,0,5021.0,"make final-slice-1.1 as slice-eco-1: 38 of 9,275 endpoints changed, 186 removed, 273 added, 531 nets routed, 99.41 % of cells and 96.73 % of wire kept; new integrator cone at synthesis sizes, 17 cells from ki_shift[0] to integrator[14]; repair stage -227.7 to -169.8 ps with 45 swaps; 42 min on 4 threads; sign-off 28 pass, slack and record fail"
top-1-1-eco-1,a41b426,dsc_top_1_1 and dsc_top_final_1_1,ECO stage on the 1.1 views and sign-off,51.6,0.0,2.7,0,0,3210.3,"route-11 read with the eco-1 slices' views, ECO stage 0 swaps on both; sign-off 29 checks pass on each, levels and record fail; base flat timing passes, final flat timing fails on the final slice's -169.8 ps"
slice-eco-2,a41b426,dsc_slice_1_1 and dsc_slice_final_1_1,ECO stage with new-cell repair (not finished),,,,,,,"new cells sized with the 1.0 cells held, then buffered with their footprints kept: final -216.0, -143.9, +6.7 ps and base -145.0, +0.6, +9.5 ps before routing; final incremental route ended with 2 violations and fell back to re-implementation (stopped); base killed by out-of-memory in detailed routing (record runs/slice_eco_2_1_1.rst)"
slice-eco-3,7e8533f,dsc_slice_1_1,"functional ECO of the 1.0 base slice (1.1 before its two mends), GDS and sign-off",10.4,0.0,6.4,0,0,4541.8,"30 of 8,474 endpoints changed, 93 removed, 201 added, 348 nets routed, 99.69 % of cells and 96.83 % of wire kept; 15 min on 8 threads; SIGNOFF PASS with --record, 29 checks (record runs/slice_eco_3_1_1.rst)"
final-slice-eco-3,7e8533f,dsc_slice_final_1_1,"functional ECO of the 1.0 final slice (1.1 before its two mends), GDS and sign-off",1.7,0.0,6.3,0,0,5022.2,"38 of 9,275 endpoints changed, 186 removed, 273 added, 10 resized and 6 reconnected 1.0 cells legalized and routed again, 558 nets, route clean in round 0; 40 min on 4 threads; SIGNOFF PASS with --record, 29 checks"
slice-eco-4,bef2dd8,dsc_slice_1_1,"1.1 with both mends: netlists do not pair (new flop drop_count[1]), implemented again from the 1.0 floorplan, GDS and sign-off",3.8,0.0,5.7,0,160,4489.0,"1 h 25 min on 8 threads; the final stage's hold round (3 buffers) and the router's retry on settings_sampled[22] left 160 metal spacing violations that the stage let pass; SIGNOFF PASS with --record, 28 checks, sign-off setup +10.0 ps (record runs/slice_eco_4_1_1.rst)"
slice-eco-5,ed9f131,dsc_slice_1_1,"clean-route stage on slice-eco-4's function database, ECO stage, GDS, sign-off",2.9,0.0,5.7,0,0,4489.0,"109 nets routed again (365, 17, 3, 1, 0 violations) in 13 min on 8 threads; SIGNOFF PASS with --record (28 checks) and --release (29), sign-off setup +6.8 ps (record runs/eco_5_1_1.rst)"
final-slice-eco-5,ed9f131,dsc_slice_final_1_1,"final-slice-eco-4's function stage finished (its last two scripts run again after a session stop), clean-route stage, ECO stage, GDS, sign-off",18.3,0.0,5.5,0,0,5000.9,"final stage left 397 violations after two DRT-1231 retries; 140 nets routed again (423, 46, 22, 3, 3, 0) in 33 min on 4 threads; SIGNOFF PASS with --record (28 checks) and --release (29), sign-off setup +7.0 ps; 3 clock network pins over 60 ps at SS left by the ECO stage"
top-eco-1,ed9f131,dsc_top_1_1,"route-11's top with slice-eco-5's views, ECO stage, GDS, sign-off, flat timing, IR",51.6,0.0,2.7,0,0,3210.3,"0 cells swapped; SIGNOFF PASS with --record (29 checks) and --release (30); flat setup +22.8 ps, hold +2.6 ps, IR 2.32 % total"
final-top-eco-1,ed9f131,dsc_top_final_1_1,"route-11's top with final-slice-eco-5's views, ECO stage, GDS, sign-off, flat timing, IR",51.6,0.0,2.7,0,0,3210.3,"0 cells swapped; SIGNOFF PASS with --record (29 checks) and --release (30); flat timing FAIL on clock slew 72.8 ps at SS inside the final slice, setup +18.3 ps, hold +2.6 ps; IR 2.41 % total"
slice-eco-6,17fe622,dsc_slice_1_1,"base 1.1 slice from an empty build folder on a new machine: 1.0 slice, function stage, clock-slew step (empty plan), clean route, ECO stage, GDS, sign-off",2.9,0.0,5.7,0,0,4489.0,"109 nets routed again, 0 violations; 0 ECO swaps; SIGNOFF PASS with --record (29 checks), sign-off setup +6.8 ps, hold +5.7 ps, 31.5 mW"
final-slice-slew-1,17fe622,dsc_slice_final_1_1,"trial in scratch folders on the function database of make final-slice-1.1 (equal bytes): clock-slew plan, clean route with hold repair, extraction, hold round, ECO stage; no sign-off",18.3,0.0,10.0,0,0,,"8 clock network pins over 55 ps at SS before (worst 72.8 ps); one tree buffer moved 35 um, one BUFx12f to BUFx24, lane 1 gate ICGx1 to ICGx2 (then SLVT in the ECO stage); 139 hold buffers in the clean route and 53 nets routed again in the hold round; both routes 0 violations in 31 min; worst clock network pin 55.4 ps at SS after the ECO stage (record runs/clock_slew_1_1.rst)"
final-slice-eco-6,17fe622,dsc_slice_final_1_1,"make final-slice-1.1 from an empty build folder, with the Makefile read before the hold round was added: clock-slew step and clean route with hold repair, ECO stage, GDS; sign-off without --record",18.3,0.0,3.3,0,0,5015.2,"6_final.def and 7_eco.def equal final-slice-slew-1's before its hold round; 9,214 of 9,214 endpoints equal; ECO: 1 clock network pin over 60 ps before, 0 after; SIGNOFF PASS (30 checks), setup +10.1 ps, hold +3.3 ps, 32.01 mW; not the committed flow's result, which adds the hold round (record runs/clock_slew_1_1.rst)"
signoff-all-1-1,277980d,dsc_slice_1_1,"SIGNOFF_RELEASE=1 SIGNOFF_1_0=0 make signoff in a clean clone with an empty build folder: function stage implemented again from the 1.0 floorplan, clock-slew step (empty plan), clean route, ECO stage, GDS, views, sign-off and slice checks",2.9,0.0,5.7,0,0,4489.0,"function stage from 15:22 beside the 1.0 slices (nice 10), done 17:23; 160 violations after it, 0 after the clean route; 8,424 of 8,424 endpoints equal; SIGNOFF PASS with --record (29 checks) and with --release (30), sign-off setup +6.8 ps, hold +5.7 ps, 31.5 mW (record runs/release_1_1.rst)"
signoff-all-1-1,277980d,dsc_slice_final_1_1,"same run: function stage implemented again from the 1.0 floorplan, clock-slew step, clean route with hold repair, hold round, ECO stage, GDS, views, sign-off and slice checks",18.3,0.0,10.0,0,0,5018.0,"function stage 15:23 to 18:06 on 4 threads (397 violations after two DRT-1231 retries), clean route 18:06 to 18:39 with 0 violations (140 nets, 139 hold buffers), hold round to 19:22, 27 buffers and 53 nets, 0 violations; ECO stage 1 clock network pin over 60 ps before, 0 after; 9,214 of 9,214 endpoints equal; SIGNOFF PASS with --record (29 checks) and with --release (30), sign-off setup +7.7 ps, hold +10.0 ps, 32.0 mW (record runs/release_1_1.rst)"
signoff-all-1-1,277980d,dsc_top_1_1,"same run: route-11's top with the base 1.1 slice's views, ECO stage, GDS, sign-off, flat timing, IR, scan shift, hand-off views",51.6,0.0,2.7,0,0,3210.3,"0 cells swapped; SIGNOFF PASS with --release (31 checks); flat setup +22.8 ps, hold +2.6 ps, clock network pins at most 52.5 ps at SS; IR 2.32 % total (record runs/release_1_1.rst)"
signoff-all-1-1,277980d,dsc_top_final_1_1,"same run: route-11's top with the final 1.1 slice's views, ECO stage, GDS, sign-off, flat timing, IR, scan shift, hand-off views",51.6,0.0,2.7,0,0,3210.3,"0 cells swapped; SIGNOFF PASS with --release (31 checks); flat setup +18.3 ps, hold +2.6 ps, +16.4 ps into the slices at FF, clock network pins at most 55.4 ps at SS, none over 60 ps; IR 2.41 % total; make signoff 41 passed, 0 failed (record runs/release_1_1.rst)"
