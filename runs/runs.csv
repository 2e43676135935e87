run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile_synth_trial,synthesis,,,,,,7180,"58,816 cells at 64 lanes; 40,446 cells and 4,992 um2 at 32 lanes"
tile_scan_swap,floorplan,,,,,,,"swapMaster refused SDFH; flops rebuilt by name, 5,166 scan flops"
tile_supply_check,global placement,,,,,,,"9,060 unconnected supply pins on placement buffers; global_connect added"
tile_clock_driver,global placement,,,,,,,"early sdc 18 of 20; driver on clk_core except for views"
tile_placement_growth16,placement,10.4,0,-1.8,,,7665,"core 150.50 x 100.44 um; 50.7% placed"
tile_placement_growth8,placement,10.5,0,-1.8,,,7641,"core 145.21 x 96.93 um; 54.3% placed"
tile_ci,global placement,,,,,,,"633 s from RTL; checks, early and floorplan check pass"
tile_placement_port_buffers,placement,10.0,0,10.7,,,7640,"scan ports buffered; 54.3% placed; place checks pass"
tile_rtl_timing_before,placement,10.0,0,10.7,,,7640,"RTL before the copy registers; register WNS -18.3 ps before setup repair"
tile_rtl_timing,placement,16.7,0,10.7,,,7739,"kept copy registers, rotating 32-lane accumulators; register WNS +18.5 ps before setup repair"
xattn_top_spine149,global placement,,,,,,,"placeholder tile; stitch stopped at FLW-0973; cut counted at 2,690 wires, spine raised to 156 um"
xattn_top_spine156,placement,,,,,,,"earlier RTL; routability-driven placement off; stopped in repair with the arbiter at -405 ps"
xattn_top_pins_under_tiles,global route,-279.3,-340028,-6.4,7180,,187054,"placeholder tile, 156 um spine; placed WNS -278.4 ps, TNS -24.1 ns; overflow vertical over tiles 3 and 5; area includes tiles and SRAMs"
xattn_top_tile_outline,global placement,,,,,,,"placeholder at the tile trial outline 152.66 x 102.6 um; stopped for the tile abstract run"
xattn_top_abstract,global route,-396.8,-227084,-6.9,62494,,,"tile abstract, 162 um spine, pins under channels; placed WNS -419.2 ps in the flow mode; DR-14 -283.8 ps at global route; overflow vertical over tiles 2 to 4"
xattn_top_pins_packed,global route,,,,47382,,,"trial on the abstract run's placement with stream pins packed at 0.144 um; overflow left names bank read data over the south tiles"
tile_cts_scan_en_stall,clock tree,-32.2,-1141.0,14.7,,,,"earlier RTL; setup repair stalled on scan_en into the clock gates; 5,272 hold buffers"
tile_cts,clock tree,10.4,0,13.8,,,8270,"scan_en setup cut in the flow; insertion 235.8 ps at SS, 144.6 ps at FF; 5,148 hold buffers"
tile_groute,global route,10.1,0,14.3,0,,8293,"setup -40.3 ps before the stage's repair; 57 more hold buffers"
tile_route,final,13.7,0,10.4,0,0,8293,"extracted, SPEF read per corner; insertion 222.1 ps at SS, 138.3 ps at FF; 57% utilization"
xattn_top_make_base,global route,-383.8,-120498.9,-7.9,3079,,,"clean make run of the committed RTL, 32 min 34 s; vertical overflow over tiles 3 and 4; DR-14 -110.8 ps; utilization 57.7%"
xattn_top_strip_windows,global route,-642.2,-256746.8,,484,,,"strip rows only under the pin channels; figures before the routed repair, which did not finish; DR-14 -208.2 ps"
xattn_top_scan_setup,global route,-434.8,-218375.7,,563,,,"strip windows and scan_in setup exception; figures before the routed repair, which did not finish; DR-14 -155.5 ps"
tile_route_slew_margin,final,13.7,0,9.3,0,0,8247,"SLEW_MARGIN 20 at global route, 8 buffers; whole sign-off SIGNOFF PASS"
xattn_top_pass1_place,placement,-3.7,-15.8,,,,,"tile outputs untimed: the placed tile view's clock tree path (1.62 ns) came off every output arc"
xattn_top_pass1_cts,clock tree,-172.5,-148700,-88.9,,,,"register leaves 835 to 997 ps, tile pins 443 to 530 ps; capped repair"
xattn_top_pass1_groute,global route,-575.7,-476800,-72.7,829,,,"no repair at global route; DR-14 -575.7 ps"
xattn_top_pass1_final,final,-492.6,-628600,-105.7,,10864,13121,"one router pass; utilization 58.2%; sign-off run in xattn_top_pass1_signoff.rst"
xattn_top_pass2_place,placement,-32.1,-157.5,0.2,,,,"spine 214 um; placed tile views without clock insertion, so tile outputs are timed; collector ready kept off res_valid"
xattn_top_pass2_cts,clock tree,-163.3,-126068.5,-151.5,,,,"41 delay stages on the tile clock pins (TNS -267 to -152 ns before repair); 714 hold buffers, 7,488 hold endpoints left"
xattn_top_pass2_groute_try1,global route,-801.6,-340490.4,-68.7,570,,,"stopped in hold repair after 1 h 40 min; setup repair removed 333 buffers and went from -430.3 to -801.6 ps"
xattn_top_pass2_groute,global route,-376.1,-238926.0,-114.5,570,,,"setup repair without buffer removal, no hold repair; DR-14 -329.7 ps, DR-15 -33.9 ps; 1,475 congestion markers after repair"
xattn_top_pass2_route,detailed route,,,,,263,,"five router iterations on 12 threads in 87.5 min (39,038 / 8,674 / 7,240 / 636 / 263 markers); 231 in the south strip"
xattn_top_pass2_final,final,-259.5,-147413.5,-73.9,,263,13565,"flow's extracted report; sign-off run in xattn_top_pass2_signoff.rst; utilization 51.2%"
xattn_top_pass3_place,placement,-22.8,-234.8,0.5,,,,"SDC sets the cells' 320 ps slew limit on every pin"
xattn_top_pass3_cts,clock tree,-231.2,-130810.1,-90.8,,,,"worst path K/V write data into bank 3 behind three hold buffers"
xattn_top_pass3_groute,global route,-210.3,-244168.1,-109.8,39,,,"2,573 buffers in 2,010 nets by the slew repair; DR-14 -197.7 ps, DR-15 -51.5 ps"
xattn_top_tree_trial,clock tree,,,,,,,"designed tree on the third pass's placement, stopped before repair; 120 um repeaters: branch medians 669 to 683 ps at SS, worst distribution slew 55 ps"
xattn_top_pass4_place,placement,-27.8,-426.4,3.9,,,,"strip blocked for global placement, port buffers moved to their pins; 2 flops left in the channel 1 window (was 316)"
xattn_top_pass4_cts,clock tree,-192.1,-49646.2,9.2,,,,"designed tree, branch medians 671.9 to 691.0 ps at SS; 3,059 hold buffers; worst path in the result collector"
xattn_top_pass5_place,placement,-44.0,-962.7,14.2,,,,"strip fenced for the port buffers after global placement; no flop in the windows"
xattn_top_pass5_groute,global route,,,,19,,,"overflow before repair (M6 18, M4 1), against 190 on the fourth pass; the slew repair stopped on GRT-0183 (heap underflow) on a port net over tile 2"
xattn_top_pass5_cts,clock tree,-198.2,-67650.3,9.9,,,,"every top leaf and tile flop within 685.4 to 726.2 ps at SS; 2,581 hold buffers; 128 clock pins over 60 ps at SS"
xattn_top_pass4_groute,global route,-178.9,-139735.2,-97.8,190,,,"1,787 slew violations, 2,243 buffers; DR-14 -161.6 ps, DR-15 -31.6 ps; 175 of the overflow one scan-enable net over tile 2; not routed in detail"
xattn_top_reroute_trials,global route,,,,198,,,"fourth pass's repaired database routed again (5 rounds): DR-14 -271.9 ps with -resistance_aware, -268.1 with it and -critical_nets_percentage 20, -278.9 with the latter alone, against -161.6 as written"
xattn_top_pass7_place,placement,-373.6,-73892.9,14.2,,,,"collector select copies moved to their gates; a copy reached its own inverter through four buffers of its scan hop (280 ps)"
xattn_top_pass7_cts,clock tree,-284.8,-139155.1,-79.1,,,,"before repair: copies' input logic 450 um away (-284.8 ps); subtree split, 80 clock pins over 60 ps at SS; stopped in repair"
xattn_top_pass8a_place,placement,-84.4,-9230.2,1.2,,,,"row pipeline change; row register to tile 15 -60.5 ps (the register's output inverter stayed at the old site), SRAM to row register +99.0 ps; stopped"
xattn_top_pass8_place,placement,-4.2,-24.7,0.7,,,,"row pipeline change; row register to tile 15 +43.1 ps, SRAM to row register +117.6 ps, tile request to queue +64.4 ps; 498 trial buffers taken out behind moved flops; collector copy to pack -3.0 ps"
xattn_top_pass8_cts,clock tree,-13.3,-139.0,9.8,,,,"row pipeline change; worst path inside the arbiter (took-row copy); top leaves and tile flops 656.3 to 754.6 ps at SS, 398.9 to 467.4 ps at FF (subtree split adds a stage to some leaves); 67 clock pins over 60 ps at SS; 2,968 hold buffers"
xattn_top_pass9_place,placement,-4.2,-24.7,0.7,,,,"the eighth pass's flow with the grid of 8a7bce4 (M7 to M9 only), identical placement"
xattn_top_pass9_cts,clock tree,-35.2,-800.4,9.8,,,,"subtree split by level: top leaves and tile flops 688.9 to 746.2 ps at SS, 407.9 to 460.3 ps at FF; 42 clock pins over 60 ps at SS; worst paths kv_valid and out_ready port inputs; 3,110 hold buffers"
xattn_top_pass8_groute,global route,,,,353,,,"overflow before repair; stopped in the slew repair after 1 h 20 min, 27,000 of about 87,000 driver nets done (1,217 buffers), to free the machine"
xattn_top_pass9f_groute,global route,-188.2,-70792.9,-86.6,337,,,"ninth pass's tree, slew repair on the placement estimate before the route (801 nets, 55 min for the stage); worst row register into tile 7: register clocked 854 ps against about 710 ps after the tree (clock nets routed on M2 and M3), seven weak repeaters; SRAM to row register -122.6 ps, DR-15 -49.7 ps"
xattn_top_pass10_groute,global route,-174.2,-61532.1,-58.0,465,,,"ninth pass's tree with the stage of 54259ba (clock nets on M5 to M7, slew repair before the route), 27 min; DR-14 -144.6 ps (row register clocked 799.8 ps, tile 7's flops about 687 ps), SRAM to row register -94.0 ps, DR-15 -31.7 ps; worst kv_valid into the K/V ingress (capture clock 645.5 ps against the 750.7 ps mean); 270 of the overflow on M6"
xattn_top_pass11_groute,global route,,,,,,,"balance on the route (groute_balance.tcl of 7ed0423): branches 721.7-832.2 ps to 819.4-837.8 ps (incremental) or 801.5-863.5 ps (full route again), then the setup repair stopped with EST-0104 both times; step taken out of the stage"
xattn_top_pass12_groute,global route,-196.1,-24145.1,-56.1,573,,,"ninth pass's placement with the tree and two-session global route of 7d11d19 (tile chains end in a repeater at the pin; branches balanced on the first route, 734.3-822.2 to target 804.1 ps; row bus repeaters BUFx6f and INVx4 at least); second route's branches 769.4-835.7 ps; before repair -294.9 ps, -117.2 ns; DR-14 -91.8 ps, SRAM to row register -82.7 ps, DR-15 -87.2 ps; worst kv_valid into the K/V ingress"
xattn_top_pass13_groute,global route,-169.8,-22893.6,-164.2,912,,,"flow of 7d11d19 from synthesis with signal wires estimated at the mean of M2 and M3; placement -25.4 ps, tree -86.7 ps and -19.9 ns; the tree builder copied register tap clock_tap_south_5 onto the port's net (first put down to the repair's gate cloning; traced on the seventeenth pass), so collector lanes 2 and 3 read -169.8 ps setup and -164.2 ps hold; DR-14 -90.0 ps, SRAM to row register -83.1 ps, DR-15 -36.3 ps"
xattn_top_pass15_groute,global route,-207.0,-35445.2,-120.0,469,,,"thirteenth pass's placement with the tree and global route of 3376814 (group bus bits rebuilt as straight chains, no gate cloning); tree -79.5 ps and -11.1 ns; second route's branches 775.2-819.7 ps; DR-14 +246.2 ps, SRAM to row register -131.6 ps, DR-15 -13.0 ps; worst collector lane 2 select copies and kv_valid (-206.6 ps); 122 congestion markers after repair"
xattn_top_pass16_groute,global route,-189.3,-14186.7,-141.0,493,,,"flow of fe3fa55 from synthesis (row registers 150 um nearer the banks); placement -8.5 ps, tree -100.1 ps and -9.7 ns; second route's branches 788.1-809.3 ps; DR-14 +140.3 ps, SRAM to row register +40.6 ps, DR-15 +1.7 ps; 42 failing K/V input endpoints (worst kv_valid), 262 failing register endpoints (worst collector lane 2, -120.0 ps); hold worst collector lane 3; 9 congestion markers after repair"
xattn_top_pass17_place,placement,-1096.4,,,,,,"pack bits moved after global placement with their input gates (8056cd2 plus the move): the mux gates stayed near the old site, -314.6 ps into lane 2's pack_q with scan_en's paths out; the placement repair took a buffer out of scan_en's tree, 560 um wire at 3.5 ns slew; stopped in the tree stage"
xattn_top_pass19_groute,global route,-62.3,-277.7,-53.8,0,,,"flow of 8056cd2 from synthesis (tree builder's tap copies as branches, a tap per select copy, K/V handshake pins in the centre channel, 20 congestion rounds); placement -4.2 ps, tree -78.8 ps and -1.3 ns; branches 754-807 ps on the second route; 9 failing endpoints (8 in collector lane 2, qry_valid into the query gate); DR-14 +142.7 ps, SRAM to row register +9.3 ps, DR-15 +4.8 ps; no congestion after repair"
xattn_top_pass18_groute,global route,-55.4,-108.9,-36.0,0,,,"pack blocks held through global placement, roots held through the tree builder, gates at their sinks' centre; placement -1.6 ps, tree -48.7 ps and -0.27 ns, 81 clock pins over 60 ps; branches 878-926 ps on the second route; 2 failing endpoints (out_ready into u_heads.scanning_any and irq); DR-14 +121.1 ps, SRAM to row register +2.5 ps, DR-15 +8.1 ps; tree and global route by ORFS targets on the pass's placement"
xattn_top_pass20_cts,clock tree,-156.8,-1714.6,8.1,,,,"eighteenth pass's placement with 62 port capture registers on taps balanced 30 ps late: the tree's hold repair put a BUFx2 on kv_last at its pin; stopped, not kept"
xattn_top_pass19_route,detailed route (killed),,,,,9994,,"ORFS do-5_2_route on the nineteenth pass's global route, 12 threads, five passes set: 39,254 markers after the first, 9,994 after the second; killed for lack of memory in the third (31.8 GB peak) with a CI run and two stages beside it"
xattn_top_pass18_route,final report,-156.5,-4229.3,-32.1,,104,,"ORFS do-5_2_route on the eighteenth pass's global route, 12 threads, five passes (DETAILED_ROUTE_END_ITERATION 4), alone on the machine: 41,344, 10,277, 8,633, 618 and 104 markers (17 shorts); 1 h 17 min, 32.0 GB; final stage and GDS by ORFS targets; worst kv_data into the write data register (met at global route)"
xattn_top_pass18_eco,routed ECO (detailed route failed),-3.7,,10.0,0,14747,,"make top-eco on the eighteenth pass's routed database, 12 threads: with the project SDC on the flow's extraction it read -166.6 ps and -4.6 ns setup (115 endpoints) and -33.9 ps hold (464 endpoints) before; clock balance on the extraction (33 pads moved), slew repair (737 buffers), setup repair (205 resized), hold repair; figures after repair with the new nets unrouted; the incremental global route counted 0.78% of the tracks in use, and the router went from 57,061 to 14,747 markers in five passes (1 h 19 min, 37.6 GB); not used"
xattn_top_pass18_signoff,sign-off,-166.6,-4554,-31.9,,163,,"whole signoff run at 67e9759 on the eighteenth pass's routed database (no ECO, final stage again with the port net names), -j 10, --record, 2 h 51 min: 22 checks pass; routing (104 markers), slack, clocks (33 clock pins over 60 ps at TT, port skew met), electrical (905 slew pins at SS), lvs (13 shorts), ir (5.74% VDD, 3.00% VSS) and drc (160 M5.W.3, 3 others, no V6) open; record failed only on its stale pending row, removed; flat timing at SS -145.4 ps, hold -48.9 ps, skew 180.2 ps; scan shift and target checks pass"
xattn_top_pass18_eco2,routed ECO and partial sign-off,-320.9,-23810,-50.7,0,13,,"make top-eco on the eighteenth pass's routed database with every net routed again (ECO script of b7dc8fe before its port net step), 12 threads, alone: same repair as the first run (-3.7 ps, +10.0 ps on its own estimate), global route 14.72% of tracks and 0 overflow, eleven router passes to 13 markers (M6 shorts over the SRAMs) in 1 h 34 min, 44.2 GB peak; signoff --only slack,clocks,electrical and --only lvs: setup -320.9 ps at SS on 271 endpoints (qry_data behind hold BUFx2 cells at the port buffers), hold -50.7 ps at FF on 453, 416 slew pins at SS, port skew 61.7 ps, 59 clock pins over 60 ps at TT, lvs 13 shorts; flat timing SS -315.7 ps, FF hold -50.7 ps, skew 196.1 ps at SS and 152.7 ps at FF; scan shift and target checks pass"
xattn_top_pass21_cts,clock tree,-48.7,-232.2,9.5,,,,"flow of b7dc8fe from synthesis (SRAM grid without north and south halo, 0.080 um cut pitch; port nets kept out of the tree's repair), 12 threads: placement the same as the eighteenth pass's; 3,318 hold buffers, none on a port net (46 input ports had a hold BUFx2 at the pin on the eighteenth pass)"
xattn_top_pass21_groute,global route,-33.6,-97.9,-31.9,0,,,"out_ready into u_heads.scanning_any and irq, qry_valid into the query clock gates; 14.64% of tracks; branches 870-928 ps on the route; detailed route not finished at this commit"
xattn_top_pass21_route,final,-58.8,-893.9,-57.2,,90,,"detailed route of the twenty-first pass (make top-gds TOP_VARIANT=p21, 12 threads): five router passes to 90 markers in 1 h 14 min, 31.1 GB; final report on the flow's extraction: out_ready into scanning_any and irq, qry_data into the query buffer, the arbiter's configuration copy; hold at FF on the K/V write data into bank 0's SRAMs"
xattn_top_pass22_groute,global route,2.9,0,-41.4,0,,,"flow of 3476acc from synthesis (port inputs off the clock gates and the scan done flag; BUFx2 clock pads), 12 threads: tree -17.4 ps, 3,677 hold buffers, 1,236 pads; no setup endpoint missed at global route; 14.68% of tracks; hold at FF between clock branches left to the routed ECO"
xattn_top_pass22_route,final,-28.5,-420.7,-57.4,,72,,"make top-gds TOP_VARIANT=p22, 12 threads: five router passes to 72 markers in 1 h 15 min, 32.2 GB; final report on the flow's extraction: u_heads insert registers into the arbiter, launched 158 ps after capture; clock leaves 510.9 to 1,007.4 ps over both corners"
xattn_top_pass22_signoff,partial sign-off,-200.8,-900.5,-57.4,,,,"signoff --only slack,clocks,electrical,ir and --only lvs at 666c7db on the routed database without ECO: setup misses are tile scan outputs into top scan inputs in func mode (cut in the flow until 666c7db), hold at FF over 555 endpoints, 881 slew pins at SS, port skew 56.8 ps, 61 clock pins over 60 ps at TT, lvs 13 shorts; flat SS -184.1 ps, skew 190.4 ps; FF hold -57.4 ps, skew 153.7 ps; scan shift and target checks pass"
xattn_top_pass23_cts,clock tree,-417.5,-1376.8,9.1,,,,"flow of 666c7db from synthesis (scan inputs keep their setup check), 12 threads: every failing endpoint a tile scan output into a top scan input, the worst through 1,109 ps of buffered wire from tile 15 to collector lane 3; the cause is the stitch's choice of the first flop after each tile"
xattn_top_pass23_groute,global route,-173.0,-435.4,-44.6,0,,,"three tile scan hops into the collector still miss after the setup repair (tile 15's from -417.5 to -97.5 ps); every other endpoint within 0.5 ps; 14.70% of tracks; not routed, the stitch is to change first"
xattn_top_pass24_cts,clock tree,-17.8,-17.8,8.0,,,,"flow of db0a7c5 from synthesis (scan stitch at the tile pins with the port-to-tile repeaters removed, staggered branch repeaters, wide leaf nets split), 12 threads: one endpoint, the write gate's enable; 28 nets and 146 buffers split; 79 clock pins over 60 ps at SS against 100"
xattn_top_pass24_groute,global route,-4.0,-4.0,-36.3,0,,,"one endpoint (out_ready into head_state[0]), no scan hop among the worst; branches 889 to 937 ps; 14.62% of tracks"
xattn_top_pass24_route,final,-54.2,-1109.5,-44.8,,91,,"make top-gds TOP_VARIANT=p24, 12 threads: five router passes to 91 markers (16 shorts) in 1 h 23 min, 32.1 GB; final report on the flow's extraction: tile 0's reset register placed far from its tile, the arbiter's took_row copy into queue 9"
xattn_top_pass24_signoff,partial sign-off,-54.2,-954.7,-54.6,,,,"signoff --only slack,clocks,electrical,ir and --only lvs,routing with the configuration of db0a7c5 on the routed database without ECO: hold -49.4 ps at FF over 343 endpoints, 781 slew pins at SS, port skew passes, 20 clock pins over 60 ps at TT, ir 3.37% VSS and 2.77% VDD at a node's packed branch repeaters, lvs 14 shorts; flat SS -40.0 ps, skew 169.4 ps; FF hold -60.7 ps, skew 140.0 ps; scan shift and target checks pass"
xattn_top_pass22_drc,drc,,,,,,,"signoff --only drc at f193392 on the twenty-second pass's GDS (grid of b7dc8fe), 1,101 of 5,504 windows, 5,819 s: 2 M6.S.2 markers where the router left one; no V6 spacing or M5.W.3 marker"
xattn_top_pass25_cts,clock tree,-10.9,-14.6,8.5,,,,"flow of 51c86db from synthesis (reset copies as replicas, clock branches on separate lines), 12 threads; strong clock repeaters within 22 x 2 um 7 against 20; reset copies of the end tiles on taps 300 um away, top registers 781.5 to 1,097.5 ps by the placement estimate"
xattn_top_pass25_groute,global route,0.1,0.0,-57.9,0,,,"global route stage of 6ba0474: slew repair on the route (510 pins, 713 buffers), setup repair, full route (-52.7 ps, TNS -2.19 ns), second setup repair (121 endpoints); branches 917 to 957 ps; 14.51% of tracks; its detailed route was stopped in the first iteration to route the twenty-sixth pass"
xattn_top_pass26_cts,clock tree,-8.8,-23.4,8.5,,,,"tree of 6ba0474 on the twenty-fifth pass's placement (small register clusters keep their own taps: 16 taps against 8), by ORFS targets; top registers 781.5 to 878.4 ps by the placement estimate, widest tap spread 30.8 ps"
xattn_top_pass26_groute,global route,0.5,0.0,-27.0,0,,,"global route stage of 6ba0474 by ORFS run: slew repair 532 pins and 769 buffers, full route after the first repair -25.8 ps (TNS -85.1 ps), second repair 10 endpoints; branches 917 to 997 ps on the second session's route, where two H-tree segments read 24 and 27 ps slower than on the first; 14.51% of tracks"
xattn_top_pass26_route,detailed route,,,,,159,,"do-5_2_route on 12 threads: 43,088, 10,583, 8,560, 650 and 159 markers in 1 h 56 min, 32.4 GB; 20 shorts, 82 metal spacing markers on M5 and M6"
xattn_top_pass26_checks,own checks,-9.7,,-93.4,,,,"at 6ba0474 on the routed database without ECO: flat SS setup -9.7 ps (41), hold -93.4 ps (38), skew 162.2 ps (setup) and -251.9 ps (hold), DR-14 +201.0 ps, DR-15 +110.4 ps; scan shift PASS (17 chains, 6,339 cycles); check-targets PASS (51.5%, SLVT 10.1%); stock IR 6.05% VDD"
xattn_top_pass26_signoff,sign-off partial,-23.3,-1179.0,-79.7,,,,"slack, electrical, clocks, ir on the routed database without ECO (configuration of 512f931): ir 2.24% VDD and 2.02% VSS, met; hold -75.4 ps at FF over 485; 153 slew pins at SS; port skew 129.3 ps; 77 clock pins over 60 ps at TT"
xattn_top_pass26_flat_ff,own checks,168.7,,-85.8,,,,"make flat-timing-ff at 97669e5 without ECO: hold -85.8 ps over 486 endpoints, skew 150.4 ps (setup) and -180.8 ps (hold), top flops 535.1 to 709.8 ps"
xattn_top_pass26_eco,routed ECO,0.7,,10.0,,95,,"ECO script of 4fa5d66 (untouched nets keep their guides): repair +0.7 ps setup, +10.0 ps hold at both corners on its estimate; 3,648 nets touched; router 95 markers after iteration 7, killed for memory (49 GB) in iteration 8, nothing written"
tile_score_bounds,sign-off,20.3,,10.1,,0,14891,"make tile-abstract tile-gds at 1b061c1 (score saturation mend), whole sign-off at 44a3915 with --record: SIGNOFF PASS, 27 checks; 59,809 cells, die 148.662 x 100.170 um"
xattn_top_pass27_place,placement,-6.3,-17.0,15.0,,,,"make top-gds at 44a3915 (RTL of 71ff9ae) from synthesis, base variant: die 1,270.566 x 424.710 um, channels 11.61 um; make top-check-floorplan on 3_place.odb fails only the aspect ratio (2.99:1), utilization 50.8%"
xattn_top_pass27_cts,clock tree,0.1,0.0,9.8,,,,"3,709 hold buffers; 91 branches balanced to 811.0 ps in three rounds (1,251 pads); 88 of 12,550 clock pins over 60 ps at SS, worst 204.4 ps at the write gate's first buffer"
xattn_top_pass27_groute,global route,5.0,,-42.3,0,,,"second session: -93.1 ps before repair, -41.9 ps on the full route after the first repair, +5.0 ps after the second repair and the last balance on the final route (branches 869.3 to 916.2 ps, 66 pads); 14.60% of tracks"
xattn_top_pass27_route,detailed route,-14.1,-25.7,-68.0,,128,277696,"make top-gds at a422048 from the global route stage, 12 threads: 43,990, 11,116, 9,485, 713 and 128 markers in 2 h 54 min, 31.5 GB; 18 shorts, all in the spine's centre; final stage per-corner SPEF, 309 slew pins; worst hold from scan_in into chain heads at FF"
xattn_top_pass27_eco_repair,routed ECO repair,4.5,,2.0,,,,"make top-eco-gds at a422048 (flow of 44a3915): branches 818.9 to 917.9 ps on the extraction, rebalanced (47 pads removed, 32 added); repair +4.5 ps setup at SS, hold +13.3 ps at SS and +2.0 ps at FF on its estimate, 0 hold endpoints, 19 slew pins at SS; 3,515 nets touched; routed in the run xattn_top_pass27_eco"
xattn_top_pass27_eco,routed ECO,-136.2,-3608.0,-9.7,,97,,"make top-eco-gds at a422048 (flow of 44a3915): router 45,476 to 97 markers after iterations 0 to 7 in 3 h 05 min, 42.1 GB at most; final stage per-corner SPEF; the repair timed its new nets without wire parasitics (EST-0027), worst qry_data[56] through seven hold buffers"
xattn_top_pass27_signoff,sign-off,-144.4,-4075.0,-2.1,,97,,"signoff run --record at 1b04173 on the routed ECO: SIGNOFF FAIL, 22 pass; ir stopped on bump points of an earlier floorplan; routing 97 markers (17 shorts), drc 14 markers in 4 rules (1,101 of 5,504 windows), lvs 16 shorts; setup at SS on 67 endpoints; hold -1.5 ps at FF; 116 slew pins at SS; clock slew 171.8 ps at TT on 21 pins; port skew met"
xattn_top_pass27_checks,own checks,,,,,,,"at 1b04173 and 9ebc66b on the routed ECO: make top-check-floorplan-final fails only the aspect ratio (2.99:1), make check-targets PASS (51.6%, 11.61 um, SLVT 10.4%), make top-scan-shift PASS (17 chains, 6,339 cycles)"
xattn_top_pass27_ir,sign-off ir,,,,,,,"signoff run --only ir at 8a78101 on the routed ECO, bump points of this pass's floorplan: VDD 2.06% (14.4 mV) met, VSS 2.58% (18.0 mV) against 2.5% at clock_south_east_0_1 (796.1, 143.1); 1 h 12 min"
xattn_top_pass27_flat_ss,own checks,-134.1,,-8.1,,,,"make flat-timing-ss at 8a78101 on the routed ECO: 61 setup and 2 hold endpoints; clk_core skew 129.4 ps (setup) and -234.8 ps (hold), tile flops 838.7 to 902.8 ps, top flops 850.3 to 949.9 ps; DR-14 +199.6 ps, DR-15 +68.7 ps; 1,110 s, 15.5 GB"
xattn_top_pass27_flat_ff,own checks,163.6,,-10.4,,,,"make flat-timing-ff at 8a78101 on the routed ECO: hold fails on 12 endpoints; skew 123.7 ps (setup) and -167.4 ps (hold), tile flops 571.7 to 636.8 ps, top flops 580.4 to 665.4 ps; 1,062 s, 15.8 GB"
xattn_top_pass27_eco2_repair,routed ECO repair,4.9,,14.3,,,,"make top-eco-gds at 4c6c2f0 on the twenty-seventh pass's routed database, placement estimates on new and changed nets: 350 slew buffers, 210 hold buffers, 2,389 nets touched; SS figures on the estimate, hold +10.0 ps at FF; every parasitics check passed"
xattn_top_pass27_eco2_route,routed ECO route,,,,,96,,"make top-eco-gds at 4c6c2f0: 44,904, 11,272, 9,892, 787, 210, 110, 100, 96 markers after iterations 0 to 7; 3 h 58 min, 43.0 GB at most on 12 threads"
xattn_top_pass27_eco2_final,final report,-12.1,-17.0,-15.0,,96,,"flow final stage of make top-eco-gds at 4c6c2f0 on its extraction (6_final_timing.rpt), not sign-off; first ECO -136.2 / -3608 / -9.7"
xattn_tile_rebuild,sign-off,20.3,0.0,10.1,,0,8193.5,"make signoff-build at 07ff22c from an empty build/: tile figures equal the twenty-seventh pass's; make signoff-tile SIGNOFF PASS, 28 checks (signoff 1.6d); hold at FF"
xattn_top_rebuild_groute,global route,5.0,,-42.3,0,,,"make signoff-build at 07ff22c: synthesis 53,822 cells, placement -6.3 ps, clock tree +0.1 / +9.8 ps and global route equal the twenty-seventh pass's; 2 h 38 min from synthesis"
tile_reroute_trial,detailed route,,,,,0,,"detailed_route in a new session on the routed tile with 671 nets' wires destroyed: 0 markers in 25 min on 8 threads, but 64,163 untouched nets rerouted too"
xattn_top_rebuild_final,final report,-14.1,-25.7,-68.0,,128,,"make signoff-build at 07ff22c: detailed route 43,990 / 11,116 / 9,485 / 713 / 128 markers in 1 h 28 min on 12 threads, final stage equal to the twenty-seventh pass's"
xattn_top_rebuild2_final,final report,-14.1,-25.7,-68.0,0,128,,"second rebuild from an empty build/ at b5859a2 on a second machine: tile +20.3 / +10.1 ps, top placement -6.3 ps, clock tree +0.1 / +9.8 ps, global route +5.0 / -42.3 ps, detailed route 43,990 to 128 markers in 1 h 23 min, final stage equal to the first rebuild's; 3 h 43 min from synthesis"
