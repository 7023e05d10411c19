run,netlist,variant,die_um,stage,func_wns_ns,func_tns_ns,shift_wns_ns,ff_hold_ns,overflow_gcells,drc,cell_area_um2,utilization_pct,note
r00_scan_domains,A,base,2440 x 1220,detail_place,-11.593,-16.962,15.463,0.033,,,,,before: APB flops in two chains; slack over all endpoints
r00_scan_domains,A,base,2440 x 1220,detail_place,-1.993,-4.241,16.198,0.032,,,714595,52.2,after: APB flops in one chain; slack over all endpoints
r01_plan_outline,A,base,2440 x 1220,detail_place,0.202,,15.903,0.037,,,725871,53.0,
r01_plan_outline,A,b0,2440 x 1133,detail_place,-2.608,,14.838,0.032,,,723790,62.4,
r02_plan_outline,C,base,2440 x 1220,detail_place,0.218,0.000,15.959,0.047,31,,616555,45.0,
r02_plan_outline,C,b0,2440 x 1133,detail_place,0.258,0.000,14.982,0.070,171,,616191,53.1,
r03_strip_fence,C,base,2516 x 1258,detail_place,0.144,0.000,14.950,0.103,40,,616561,39.6,capture cells fenced
r03_strip_fence,C,b0,2516 x 1163,detail_place,0.109,0.000,14.318,0.060,218,,617898,46.9,capture cells fenced
r04_derived_outline,C,base,2516 x 1258,detail_place,0.254,0.000,15.109,0.042,31,,620485,39.9,
r04_derived_outline,C,b0,2516 x 1163,detail_place,0.323,0.000,14.536,0.064,163,,617513,46.8,
r05_density_070,C,b0,2516 x 1163,detail_place,0.018,0.000,13.752,0.062,94,,614429,46.6,placement density 0.70
r07_scan_constraints,C2,base,2516 x 1258,detail_place,0.384,0.000,16.253,0.077,20,,620175,39.9,lockup hops bounded; reads padded
r07_scan_constraints,C2,b0,2516 x 1163,detail_place,0.087,0.000,15.364,0.021,365,,618573,46.9,lockup hops bounded; reads padded
r08_clock_tree,C,base,2516 x 1258,detail_route,0.551,0.000,12.322,0.106,,0,,,tree builder alone with a 0.15 ns skew bound; ss insertion 4.449 ns
r08_clock_tree,C,base,2516 x 1258,detail_route,0.729,0.000,13.156,0.087,,0,,,hand trunk with a 0.10 ns skew bound below it; ss insertion 3.709 ns
r08_clock_tree,C,base,2516 x 1258,detail_route,0.605,0.000,13.480,0.092,763,0,660066,42.4,hand trunk kept; ss insertion 3.330 ns
r09_route_base,C,base,2516 x 1258,cts,0.359,0.000,12.985,0.094,,,,,
r09_route_base,C,base,2516 x 1258,global_route,0.616,0.000,13.419,0.100,763,,,,
r09_route_base,C,base,2516 x 1258,detail_route,0.605,0.000,13.480,0.092,763,0,660066,42.4,ss insertion 3.330 ns
r10_route_b0,C,b0,2516 x 1163,cts,0.682,0.000,13.114,0.098,,,,,
r10_route_b0,C,b0,2516 x 1163,global_route,0.284,0.000,12.435,0.100,4899,,,,
r10_route_b0,C,b0,2516 x 1163,detail_route,0.392,0.000,12.590,0.075,4899,0,674736,51.2,ss insertion 3.468 ns; 227 flops in the north-west corner
r12_west_margin,C2,base,2516 x 1258,detail_route,0.936,0.000,14.427,0.095,,0,,,west margin blocked
r12_west_margin,C2,b0,2516 x 1163,detail_route,0.067,0.000,11.354,0.102,,0,,,west margin blocked; 235 flops in the north-east corner
r13_east_corners,C2,b0,2516 x 1163,detail_route,0.100,0.000,12.572,0.091,,0,,,east-end corners blocked
r13_east_corners,C2,base,2516 x 1258,detail_route,0.391,0.000,14.699,0.100,,0,,,east-end corners blocked; ss insertion 3.519 ns
r14_corner_setting,C2,base,2516 x 1258,detail_route,0.936,0.000,14.427,0.095,,0,,,corners blocked in b0 only; ss insertion 3.089 ns, same layout as r12
r14_corner_setting,C2,b0,2516 x 1163,detail_route,0.100,0.000,12.572,0.091,,0,,,corners blocked in b0 only; same figures as r13
r15_first_signoff,C2,base,2516 x 1258,signoff,,,,,,,,,first whole run: latch, crossings, slew and port buffers failed; LVS stopped on a layout rewritten mid-run
r12_west_margin,C2,base,2516 x 1258,signoff,0.907,0.000,14.577,0.098,,0,628436,,whole sign-off run: every check but record passed
r13_east_corners,C2,b0,2516 x 1163,signoff,0.149,0.000,12.798,0.087,,0,654032,,whole sign-off run: every check but record passed
r16_record_check,C2,base,2516 x 1258,signoff,0.907,0.000,,0.098,,,628436,,record check passed on 15 figures
r16_record_check,C2,b0,2516 x 1163,signoff,0.149,0.000,,0.087,,,654032,,record check passed on 15 figures
r17_whole_signoff,C2,base,2516 x 1258,signoff,0.907,0.000,14.577,0.098,,0,628436,,whole run at 7941812: SIGNOFF PASS
r17_whole_signoff,C2,b0,2516 x 1163,signoff,0.149,0.000,12.798,0.087,,0,654032,,whole run at 7941812: SIGNOFF PASS
r18_measured_outline,C2,base,2544 x 1272,detail_route,0.520,0.000,13.917,0.089,,0,663764,40.8,outline from the measured routed growth; ss insertion 3.024 ns
r18_measured_outline,C2,b0,2544 x 1174,detail_route,0.418,0.000,13.108,0.097,,0,655138,47.5,outline from the measured routed growth; ss insertion 3.292 ns
r19_signoff_measured_outline,C2,base,2544 x 1272,signoff,0.600,0.000,14.147,0.067,,0,639328,40.8,whole run at 2c3274e: SIGNOFF PASS
r19_signoff_measured_outline,C2,b0,2544 x 1174,signoff,0.516,0.000,13.309,0.092,,0,634711,47.5,whole run at 2c3274e: SIGNOFF PASS, pins frozen to the base
r20_mutant_tests,C2,base,2544 x 1272,signoff,0.600,0.000,14.147,0.067,,0,639328,40.8,whole run at fe178bb: SIGNOFF PASS; mutants 93.3% and 85%
r20_mutant_tests,C2,b0,2544 x 1174,signoff,0.516,0.000,13.309,0.092,,0,634711,47.5,whole run at fe178bb: SIGNOFF PASS; mutants 93.3% and 85%
r21_record_compared,C2,base,2544 x 1272,signoff,0.600,0.000,14.147,0.067,,0,639328,40.8,whole run at ab0e535 with the record compared: SIGNOFF PASS
r21_record_compared,C2,b0,2544 x 1174,signoff,0.516,0.000,13.309,0.092,,0,634711,47.5,whole run at ab0e535 with the record compared: SIGNOFF PASS
r22_eco_rc_corners,C2,base,2544 x 1272,detail_route,0.599,0.000,13.859,0.067,,0,,,sign-off's extraction at max and min RC in place of the router's nominal one
r22_eco_rc_corners,C2,base,2544 x 1272,eco,0.599,0.000,13.859,0.101,,0,663887,40.9,pass 1: 32 delay buffers on scan data pins under the 0.1 ns hold margin; pass 2 not needed
r22_eco_rc_corners,C2,b0,2544 x 1174,detail_route,0.516,0.000,13.017,0.091,,0,,,sign-off's extraction at max and min RC in place of the router's nominal one
r22_eco_rc_corners,C2,b0,2544 x 1174,eco,0.516,0.000,13.017,0.102,,0,655165,47.6,pass 1: 7 delay buffers on scan data pins under the 0.1 ns hold margin; pass 2 not needed
r23_tree_trials,C2,b0,2544 x 1174,cts,0.282,0.000,13.384,0.096,,,,,tree as built: latest sink 3.27 ns at ss (estimate after the tree)
r23_tree_trials,C2,b0,2544 x 1174,cts,0.446,0.000,13.099,0.099,,,,,trial A one root a branch line: latest sink 3.35 ns; not kept
r23_tree_trials,C2,b0,2544 x 1174,cts,0.266,0.000,12.799,0.099,,,,,trial B taps on the nodes and a band buffer: latest sink 3.69 ns; not kept
r24_signoff_rc_corners,C2,base,2544 x 1272,signoff,0.600,0.000,14.147,0.095,,0,639451,40.9,whole run at 0e5dbf0 with --record: SIGNOFF PASS; goals passed; die 3.236e6 um2
r24_signoff_rc_corners,C2,b0,2544 x 1174,signoff,0.516,0.000,13.309,0.102,,0,634738,47.6,whole run at 0e5dbf0 with --record: SIGNOFF PASS; goals passed; die 2.987e6 um2
r25_release,C2,base,2544 x 1272,faults,,,,,,,,,before the release: 6 of 13 review faults passed the bench of r24; bench sharpened; then 13 of 13 caught
r25_release,C2,base,2544 x 1272,signoff,0.600,0.000,14.147,0.095,,0,639451,40.9,release 1.0: clean-clone make signoff with --release at 7538df2 in 60 min: SIGNOFF PASS; 13 faults caught; record compared
r25_release,C2,b0,2544 x 1174,signoff,0.516,0.000,13.309,0.102,,0,634738,47.6,release 1.0: clean-clone make signoff with --release at 7538df2 in 60 min: SIGNOFF PASS; record compared
r26_saturation_eco,C2+eco1,base,2544 x 1272,signoff,0.600,0.000,14.147,0.096,,0,640319,40.9,whole run with --record on the ECO layout: SIGNOFF PASS; 3 faults caught; 78 cells added; 251 nets rerouted
r26_saturation_eco,C2+eco1,b0,2544 x 1174,signoff,0.515,0.000,13.308,0.102,,0,635630,47.6,whole run with --record on the ECO layout: SIGNOFF PASS; 3 faults caught; 79 cells added; 359 nets rerouted
r27_release_1_1,C2,base,2544 x 1272,signoff,0.600,0.000,14.147,0.095,,0,639451,40.9,release 1.1 run: clean-clone make signoff with --release at 4554848 in 128 min: release 1.0 base SIGNOFF PASS; DEF as r25; 13 faults caught
r27_release_1_1,C2,b0,2544 x 1174,signoff,0.516,0.000,13.309,0.102,,0,634738,47.6,release 1.1 run: release 1.0 smaller outline SIGNOFF PASS; DEF as r25
r27_release_1_1,C2+eco1,base,2544 x 1272,signoff,0.600,0.000,14.147,0.096,,0,640319,40.9,release 1.1: base ECO SIGNOFF PASS with release bars; 78 cells added; 241 nets rerouted; 3 faults caught; record compared
r27_release_1_1,C2+eco1,b0,2544 x 1174,signoff,0.515,0.000,13.308,0.102,,0,635630,47.6,release 1.1: smaller outline ECO SIGNOFF PASS with release bars; 79 cells added; 359 nets rerouted; 3 faults caught; record compared
r26_saturation_eco,C2+eco1,base,2544 x 1272,eco1 route,-1.223,-2.361,13.786,0.102,,0,,,first ECO script: OR of four overflow terms far from the clip flops; router estimate; clip paths fail
r26_saturation_eco,C2+eco1,base,2544 x 1272,eco1 route,-0.206,-2.270,13.785,0.075,,0,,,NOR and AND-OR-INVERT beside the adders; lane_set register loaded with 190 um of new wire; lane write data paths fail
r26_saturation_eco,C2+eco1,base,2544 x 1272,eco,0.421,0.000,13.858,0.101,,0,,,smallest drives on new nets: 100 slew and 6 capacitance violations at sign-off RC; repaired with delay cells; dropped
r26_saturation_eco,C2+eco1,b0,2544 x 1174,signoff,0.516,0.000,13.014,0.102,,0,,,partial sign-off: every check passed but goal nets_rerouted 519 > 400; events then gathered lane to lane and clips enabled by bank write enables
r26_saturation_eco,C2+eco1,base,2544 x 1272,routed check,0.600,0.000,14.147,0.096,,0,640319,40.9,after the record run: routed floorplan check fails chain balance (chain 5 1579 against 1575); two new flops a chain at most
r28_clock_tree,C2,base,2544 x 1272,routed check,,,,,,,,,trial 19 (tree of 19): clock tree check 2.896 ns latest / 0.584 ns skew at ss; clock power 12.862 mW against 12.80
r28_clock_tree,C2,b0,2544 x 1174,routed check,,,,,,,,,trial 19: clock tree check 2.932 / 0.596 ns at ss; clock power 13.493 mW
r28_clock_tree,C2,base,2544 x 1272,eco,0.339,0.000,13.355,0.101,,0,,,trial 24 at a4289ad; clock tree check 2.951 / 0.624 ns at ss
r28_clock_tree,C2,b0,2544 x 1174,eco,0.458,0.000,14.491,0.091,,0,,,trial 24 at a4289ad; clock tree check 2.873 / 0.503 ns at ss
r28_clock_tree,C2+eco1,base,2544 x 1272,signoff,0.340,,,0.101,,,624335,,partial sign-off with --record: clocks fail (clock pin slew 304 ps at tt on 124 pins); clock power 12.931 mW over its goal; clock tree check 2.956 / 0.629 ns
r28_clock_tree,C2+eco1,b0,2544 x 1174,signoff,0.454,,,0.101,,,626814,,partial sign-off with --record: clocks fail (221 ps at tt on 65 pclk pins); clock power 13.709 mW over its goal; clock tree check 2.873 / 0.502 ns
r28_clock_tree,C2,b0,2544 x 1174,signoff,0.458,,,0.091,,,625708,,partial sign-off with --record: clocks fail; electrical fails (29 clone test enable pins at 0.92 ns slew at ss)
r28_clock_tree,C2,base,2544 x 1272,signoff,0.338,,,0.101,,,623438,,partial sign-off with --record: clocks fail (301 ps at tt on 84 pins)
r28_clock_tree,C2+eco1,base,2544 x 1272,routed check,0.042,0.000,,0.100,,0,,,trial 14 (nodes in the band's rows): clock tree check 2.889 / 0.569 ns; clock power 13.00 mW over 12.80; kept
r28_clock_tree,C2+eco1,b0,2544 x 1174,routed check,0.056,0.000,,0.101,,0,,,trial 14: clock tree check 2.952 / 0.632 ns; clock power 13.67 mW over 13.61; kept
r28_clock_tree,C2+eco1,base,2544 x 1272,routed check,,,,,,0,,,trial 16 (double spacing on node and cluster nets): 3.040 / 0.729 ns; clock power 12.945 mW; dropped
r28_clock_tree,C2,b0,2544 x 1174,eco,-0.061,-0.061,13.707,0.101,,0,,,trial 16: sts_ready port path fails after the timing ECO; dropped
r28_clock_tree,C2,b0,2544 x 1174,eco,-0.301,-0.301,13.253,0.100,,0,,,trial 18 (pclk root at the pin; launch speed-up): sts_ready -0.41 before and -0.30 after the ECO; base 3 node slews at 0.82 ns; dropped
r28_clock_tree,C2,base,2544 x 1272,detail_route,,,,,,0,,,trial 21 (weak leaves split): far east arm routed 2517 um; 2 node slews at 0.80 ns; dropped
r28_clock_tree,C2+eco1,base,2544 x 1272,routed check,0.135,0.000,12.947,0.101,,0,,,trial 22 (21 and low east nodes): 3.001 / 0.654 ns; clock power 12.954 mW; dropped
r28_clock_tree,C2+eco1,b0,2544 x 1174,routed check,0.199,0.000,15.709,0.101,,0,,,trial 22: 2.872 / 0.539 ns; clock power 13.638 mW; dropped
r28_clock_tree,C2,base,2544 x 1272,signoff,,,,,,,,,trial 23 (tree of 19): partial sign-off: clocks fail (clock pin slew 299 ps at tt on 144 pins); electrical fails (12 pins at 0.80 ns); led to trial 24
r28_clock_tree,C2,b0,2544 x 1174,eco,0.225,0.000,14.573,0.100,,0,,,trial 25 (every long leaf cut): no slew miss in the timing ECO; the flag ECO stopped on a renamed net; not committed
r29_release_1_2,C2+eco1,base,2544 x 1272,signoff,,,,,,,,,trial 26 (every long leaf cut; test control repair before balancing): power check alone 13.057 mW clock power; flag ECO stopped on a restructured driver; dropped
r29_release_1_2,C2,b0,2544 x 1174,global_route,-0.336,-0.336,13.134,0.100,,,,,trial 27 (repairs without pin swaps or rebuilt cones): sts_ready -0.125 ns after the timing ECO; stopped
r29_release_1_2,C2+eco1,base,2544 x 1272,signoff,0.333,0.000,,0.099,,0,,,trial 28 (no rebuilt cones): clock pin slew 154.7 ps at tt on 38 pins; 2.850 / 0.505 ns; clock power 13.136 mW; led to trial 29
r29_release_1_2,C2+eco1,b0,2544 x 1174,signoff,0.172,0.000,,0.101,,0,,,trial 28: clock pin slew 152.2 ps at tt on 23 pins; 2.938 / 0.716 ns; clock power 13.738 mW; led to trial 29
r29_release_1_2,C2+eco1,base,2544 x 1272,signoff,0.337,0.000,,0.099,,0,622392,,trial 29 (routed balance on extracted wires; leaves over the slew bound made larger): release 1.2 layouts; 2.919 / 0.571 ns; clock power 13.258 mW; power 115.51 mW
r29_release_1_2,C2+eco1,b0,2544 x 1174,signoff,0.229,0.000,,0.101,,0,623587,,trial 29: release 1.2 layouts; 2.938 / 0.715 ns; clock power 13.907 mW; power 117.29 mW
r30_clock_power,C2+eco1,base,2544 x 1272,signoff,,,,,,,,,trial 32 (band-facing bank clock pins on band leaves; nets that drive clock cells on met1 to met4 from the tree stage): clock power 12.959 mW; clock pin slew 155.6 ps at tt on 59 pins of three leaves that the flag ECO loaded; led to trial 33
r30_clock_power,C2+eco1,b0,2544 x 1174,signoff,,,,,,,,,trial 32: clock power 13.804 mW; clock check passed (138.9 ps)
r30_clock_power,C2+eco1,base,2544 x 1272,signoff,0.731,0.000,,0.101,,0,635518,,trial 33 (32 with leaf groups refined toward their centres; the flag ECO off leaves over 0.18 ns at ss): release 1.2 layouts; 2.840 / 0.480 ns; clock power 12.765 mW; power 115.35 mW
r30_clock_power,C2+eco1,b0,2544 x 1174,signoff,0.332,0.000,,0.101,,0,642165,,trial 33: release 1.2 layouts; 2.941 / 0.649 ns; clock power 13.333 mW; power 117.40 mW
r31_latency_repair,D,base,2556 x 1278,eco,0.322,0.000,14.130,0.100,,0,660789,40.0,search reads used pairs only and scans two taps a cycle; outline derived again; 2.750 / 0.342 ns
r31_latency_repair,D,b0,2556 x 1180,eco,0.482,0.000,15.922,0.101,,0,669156,47.6,2.978 / 0.544 ns
r31_latency_repair,D,base,2556 x 1278,signoff,0.323,0.000,,0.100,,0,635743,40.0,release run at c922fb0 in 3605 s: SIGNOFF PASS; 19 faults caught; clock power 12.675 mW; power 115.14 mW
r31_latency_repair,D,b0,2556 x 1180,signoff,0.482,0.000,,0.054,,0,648326,47.6,release run: SIGNOFF FAIL on electrical (clock_node_0/A 0.762 ns slew at ss against 0.75); clock power 13.112 mW; power 116.81 mW
r32_release_1_3,D,b0,2556 x 1180,signoff,0.535,0.000,,0.100,,0,647570,47.6,west side in three arms of four nodes; release run at f05ad9f in 4119 s: SIGNOFF PASS; 5 faults caught; 2.993 / 0.620 ns; clock power 13.159 mW; power 116.70 mW
r32_release_1_3,D,base,2556 x 1278,signoff,0.323,0.000,,0.100,,0,635743,40.0,release run: SIGNOFF PASS; DEF as r31; 19 faults caught
