level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
rxeq_part,part_first_placement,place,-1.762,-112.723,-0.131,,,628207,3400967-dirty,first full RTL; 43957 cells (85042 with ABC buffers); func and mbist equal; utilization 56.8% with a 5% repair allowance
rxeq_part,part_ripple_adders,place,-2.217,-113.735,-0.260,,,631177,3400967-dirty,Yosys default ripple carry; 41623 cells; utilization 55.7%
rxeq_part,part_prefix_adders,place,-1.006,-77.186,-0.299,,,634380,3400967-dirty,Sklansky carry map on the same RTL; 42518 cells; utilization 55.6%; adopted
rxeq_top,top_standin_grid,place,,,,,,,3400967-dirty,stand-in top RTL with the placed partition's abstract; supply grid and band checked; timing of the stand-in not meaningful
rxeq_part,part_acs8,place,-1.589,-68.088,-0.258,,,531400,9d5e1a8-dirty,ACS_LANES 8; 33831 cells (40354 with ABC buffers); utilization 53.0%; only u_seq misses the 5% bound
rxeq_top,top_first_placement,place,-4.454,-132.560,-0.215,,,,c364683-dirty,full top RTL; 10180 cells (10581 with ABC buffers); die 3885.6 x 2290.2 um; u_rrc accumulator and reset fan-out miss
rxeq_part,part_seq_registered,place,-0.498,-7.877,-0.294,,,536914,3f0c2c9-dirty,sequencer checks registered; 33890 cells; utilization 53.1%; u_mlse ACS staging misses the 5% bound by 0.07 ns
rxeq_part,part_abc_min_delay,place,0.137,0.000,-0.175,,,539889,3f0c2c9-dirty,ABC maps for least delay (map -B 0.9); same RTL as part_seq_registered; 36525 cells; utilization 52.2%; adopted
rxeq_part,part_outline_aspect,place,-0.919,-28.942,-0.247,,,542734,3f0c2c9-dirty,width from the top's 2:1 outline (core 1001.76 x 1795.50); utilization 52.4%; ACS metric flop drives 0.2 pF at 1.26 ns
rxeq_top,top_outline_aspect,place,-0.073,-0.073,-0.311,,,,3f0c2c9-dirty,die 4365.6 x 2116.3 um (2.06:1); 10266 cells; one u_rrc endpoint
rxeq_part,part_repair_slew75,place,-0.372,-7.005,-0.274,,,552938,3f0c2c9-dirty,repair_design slew margin 75%; utilization 52.9%; only the ACS loop misses (34 endpoints)
rxeq_top,top_repair_slew75,place,1.472,0.000,-0.231,,,,3f0c2c9-dirty,repair_design slew margin 75%; all endpoints met
rxeq_top,top_final,place,1.138,0.000,-0.181,,,202305,9bff5ed-dirty,top RTL with split filter sums; 9386 cells (9760 with ABC buffers); 8 chains of at most 231 flops; all target items pass
rxeq_part,part_clock_tree,cts,0.036,0.000,0.028,,,629210,8be5177-dirty,slow corner with placement parasitics; fast hold +0.046; insertion 1.827 ns mean and 0.606 ns spread at the slow corner; 73 spare groups 2.1% but reach 197 um
rxeq_part,part_global_route,grt,,,,770,,,8be5177-dirty,overflow over u_ring1 and u_ring0; best attempt 599 edges with corridor buffers on 348 nets; detailed routing not started
rxeq_top,top_clock_tree_trial,cts,-8.598,,-26.672,,,,c82da40-dirty,tree on the placed partition view whose clock pin claims 8.98 ns of insertion; repair stopped at RSZ-0060; without that insertion the trunk reaches u_part1/clk at 5.73 ns
rxeq_part,part_floorplan_corridor,grt,-0.109,-0.510,0.112,0,,,1984bee,soft blockages on north rows and corridor; 40 um rows under ring buffer 1; spare reach 140 um; placed WNS -0.267
rxeq_part,part_first_route,route,-0.797,-3.683,-0.045,0,0,,688fd60-dirty,first detailed route (0 router markers; 0 antennas); whole signoff run: routing drc lvs ir equiv pass; SRAM outputs 140 fF over 64; hold misses into SRAM inputs at typical and fast
rxeq_top,top_clock_tree,cts,0.956,0.000,0.137,,,,58fa724,H-tree trunk 1.71 to 1.73 ns to the partition pins; flat insertion 3.593 ns and skew 0.522 ns at the slow corner on placed partition views
rxeq_top,top_global_route_trial,grt,0.061,0.000,0.100,0,,,58fa724,clocks on Metal4 and Metal5; adjustments 0.3 0.3 0.15 0.15; supply band closed to signals; 671 diodes at partition pins; placed partition views
rxeq_part,part_final,final,-0.575,-3.745,0.065,0,46858,642835,718c068,whole signoff run: routing and drc open on minimum area after the ECO's full reroute (Metal2 8115; M2.d 39589); slack open on u_mfc; 6 SRAM BIST address pins over slew; hold met; lvs ir equiv gatesim pass; decap 77.9%
rxeq_top,top_final,final,1.006,0.000,0.028,0,,250719,65e8b3d,routed on the partition's final views; 0 markers 0 antenna nets; flat insertion 3.581 ns skew 0.671 ns; whole signoff: slack electrical clocks pass; netlist unreadable (pad and net names) so rtl structure crossings equiv power ir did not run; grid 150 supply pins
rxeq_part,part_eco,final,0.098,0.000,0.051,0,0,641819,3713bbb,same route.odb as part_final; ECO on SPEF from separate sessions (patches kept); 59 cells upsized on extracted parasitics in two rounds; whole signoff OPEN on mutants only (25 of 30); slack electrical routing drc pass
rxeq_top,top_rebuilt,final,0.446,0.000,0.020,0,203,258485,e77790f,rebuilt on part_eco views with pad names fixed; ECO clean; whole signoff FAIL on ir (VSS 1.19% in the west margin) and drc (TM2 slivers 174; M2 M3 density); rtl equiv structure crossings lvs routing gatesim mutants power pass; flat timing and clock pass
rxeq_top,top_grid,final,0.116,0.000,0.020,0,29,260072,38efda2,TopMetal2 lines over the off-grid margin straps and stitches inside the core; three spare groups a channel; whole signoff OPEN on drc (M2 M3 density only) and levels; ir passes at 0.70%; spare reach 148.3 um; flat timing and clock pass
rxeq_part,part_fill,final,0.098,0.000,0.051,0,0,641819,898067e,database of part_eco; GDS refilled with pieces between wires under the abstract's obstructions (Metal2 40.6% Metal3 41.1%); stall phase in the bench; mutants 26 of 30 and 17 of 20; whole signoff PASS
rxeq_top,top_fill,final,0.116,0.000,0.020,0,0,260072,898067e,database of top_grid on part_fill; merged GDS refilled (Metal2 42.5% Metal3 41.8% Metal4 47.3%); whole signoff PASS with density; partition fill clear of the top's wires in the edge strips
rxeq_part,part_fill2,final,0.098,0.000,0.051,0,0,641819,8d4d0bb,database of part_eco; fill pieces kept 0.65 um from drawn metal (Metal2 35.7% Metal3 36.8% in the partition); whole signoff PASS
rxeq_top,top_fill2,final,0.116,0.000,0.020,0,0,260072,8d4d0bb,database of top_grid on part_fill2; Metal2 37.3% Metal3 37.2% Metal4 43.4%; whole signoff PASS with density; superseded by part_clean and top_held
rxeq_part,part_clean,final,0.227,0.000,0.060,0,0,641537,181d2e3,clean checkout with empty build; fitted wire RC; shared ties; core for 54% (54.4% routed); fill kept 1.5 um from the nets of 8 endpoints within 0.4 ns; grounded-fill bound setup 0.206; whole signoff PASS (29 checks) and --release PASS (30); sign-off of record
rxeq_top,top_clean,final,0.229,0.000,-0.024,0,15,263993,ea79400,clean checkout on part_clean; one ECO round (35 upsized; 71 hold buffers at 0.15 ns margin); ECO detailed route left 10 H-tree trunk nets open with 15 min-area markers; whole signoff FAIL on routing drc lvs parasitics slack (hold -0.024 ns fast scan_in[0]); 25 checks pass; superseded by top_held
rxeq_top,top_held,final,0.107,0.000,0.136,0,0,261604,9aac22b,clean checkout on part_clean; flow at 655b186: ECO holds the 46 H-tree trunk nets with a non-default rule as special nets through its detailed route (all 48 such nets unchanged); first round 26 upsized and 79 hold buffers at 0.15 ns margin; second round no change; 89 spare groups held through legalization (strip reach 145.0 um); whole signoff PASS (25 checks); sign-off of record
rxeq_top,top_rrc_place,final,0.419,0.000,0.053,0,,249614,9cfbc5f,trial on part_clean's views: top global placement at a density of at least 0.45 keeps the sample path west of u_est; RRC path +2.895 with no repeater; ECO changed nothing; partial signoff (slack clocks ir) only
rxeq_part,part_rel11,final,0.167,0.000,0.077,0,0,648681,7fd9a76,release 1.1 sign-off of record from a clean checkout (flow at 7b44568 and 882cc02); preempting scheduler; 34983 cells; 55.3% routed; die 1050 x 1859.76; grounded-fill bound setup 0.157; whole signoff PASS (29 checks) and --release PASS (30)
rxeq_top,top_rel11,final,0.427,0.000,0.072,0,0,250262,7fd9a76,release 1.1 sign-off of record from a clean checkout on part_rel11 (flow at 882cc02; die held at 1.0 size from e866fbd); top placement density 0.45; ECO nothing to repair; RRC path +3.311; grounded-fill bound setup 0.228; whole signoff PASS (30 checks)
rxeq_part,part_rel12a,final,0.239,0.000,0.036,0,0,646275,0fdbfd0,first rebuild for the capture and transfer mends from a clean checkout; every check passes but mutants (23 of 30: three survivors in the new capture logic that the bench then did not reach)
rxeq_top,top_rel12a,final,0.185,0.000,0.092,0,6,249068,0fdbfd0,first rebuild on part_rel12a; fails crossings (726 unlisted in shift with scan_en free) and DRC (six TV2.b markers where the grid stitch met the VSS drop's at the core's top edge); stopped
rxeq_part,part_rel12,final,0.156,0.000,0.054,0,0,651003,2487fa1,sign-off of record of the new layout from the same clone (flow at 2487fa1); level 0 while a stream is two slots behind; 34780 cells; 55.3% routed; die 1050 x 1863.54; SIGNOFF PASS (29 checks)
rxeq_top,top_rel12,final,0.252,0.000,0.083,0,0,249030,2487fa1,sign-off of record of the new layout on part_rel12 (grid stitch from 49b608e; shift crossings from 93cb7f4); SIGNOFF PASS (30 checks); flat clock skew 0.753 ns against 0.7 fails the own check
rxeq_part,part_rel12b,final,0.118,0.000,0.054,0,0,651123,bab9f23,release 1.2 sign-off from the same clone (partition from its ECO); the ECO's second round delays the register tree at its root by two buffers and steps one delay cell down to a buffer; registers at the slow corner 2.053 to 2.627 ns from its own pin; SIGNOFF PASS (29 checks) and --release PASS (30)
rxeq_top,top_rel12b,final,0.231,0.000,0.049,0,0,248560,bab9f23,release 1.2 sign-off on part_rel12b (top from its floorplan on the new views; ECO unchanged); flat clock skew 0.557 ns; every own check passes; SIGNOFF PASS (30 checks)
rxeq_part,part_rel13,final,0.153,0.000,0.039,0,0,647196,5e95815,release 1.3 sign-off from a clean clone (layout inputs of 9c5f8b0: a carrier's streams ordered by slot-start markers); from synthesis; ECO unchanged in both rounds; registers at the slow corner 1.821 to 2.243 ns; 35545 cells; 54.8% routed; die 1050 x 1867.32; SIGNOFF PASS (29 checks)
rxeq_top,top_rel13,final,0.387,0.000,0.074,0,0,250200,5e95815,release 1.3 sign-off on part_rel13 (top from synthesis; ECO unchanged); flat clock skew 0.419 ns; every own check passes; SIGNOFF PASS (30 checks)
rxeq_part,part_rel14_detour,final,,,,0,,,06b2333,first layout of the capture by whole slots; two register-tree clock nets detoured round the survivor store (1083 and 1416 um against 446 and 418 um alone); register clock arrival 1.884 to 2.749 ns at the slow corner after routing; other figures not kept; led to the clock guides of bd3c810
rxeq_part,part_rel14_open,final,,,,0,,,bd3c810,sign-off of the layout with clock guides FAILED parasitics on spare_25_low_0 (one NAND2's pins on an island of the extracted network; LVS passed); register clock arrival 1.592 to 2.080 ns; other figures not kept; led to the ECO reroute of 18a9f2e
rxeq_part,part_rel14,final,0.139,0.000,0.049,0,0,663370,60f423e,release 1.4 sign-off on the layout of make signoff at 145813e (layout inputs of 18a9f2e) from a clean clone; from synthesis; ECO round 1 upsized 10 cells and routed 22 nets again and round 2 routed spare_25_low_0 again; 35963 cells; 55.3% routed; die 1050 x 1874.88; sign-off run again at 60f423e with the five capture cases in the twelfth bench run; SIGNOFF PASS (29 checks)
rxeq_top,top_rel14,final,0.356,0.000,0.063,0,0,250320,145813e,release 1.4 sign-off on part_rel14's layout (top from synthesis; die 4365.6 x 2182.8; ECO unchanged); flat clock skew 0.474 ns; every own check passes; SIGNOFF PASS (30 checks)
