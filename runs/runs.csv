run,level,stage,outline_um,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,slvt_pct,congestion,note
lane_01,sfp_lane,place,88.02x177.12,-233.9,-41582.5,n/a,n/a,n/a,6188.3,47508,9.3,1.09,ABC speed script; sum-register adders became carry chains
lane_02,sfp_lane,place,90.72x182.52,-16.0,-47.7,n/a,n/a,n/a,5988.0,47479,32.5,,ABC area script (delay-oriented map)
lane_03,sfp_lane,place,81.324x163.62,-7.3,-9.6,n/a,n/a,n/a,5985.9,47620,30.0,,outline from 52%; SLVT share held to 30%
lane_04,sfp_lane,place,81.324x163.62,-13.7,-30.7,n/a,n/a,n/a,5799.9,45958,30.0,,newer RTL; supply pins found on M1 and M2
lane_05,sfp_lane,place,81.756x163.62,-3.9,-3.9,n/a,n/a,n/a,5798.7,45937,30.0,1.16,die margin; only M5 straps are supply pins
lane_06,sfp_lane,place,81.756x163.62,17.0,0.0,n/a,n/a,n/a,5878.0,46503,30.0,1.18,newer RTL (3880 flops); pins placed by the flow's pin step; repeated by make ci on a clean checkout of 23cfaa1 (17.01 ps); sum registers 134.7 ps
top_01,sfp_top,place,370.224x264.33,0.7,0.0,n/a,n/a,n/a,10870.3,74300,18.1,,pins re-placed on M4/M5; station 1 in the channels; flow checks failed
top_02,sfp_top,global place,370.224x264.33,,,n/a,n/a,n/a,,,,,inclusive regions with groups; GPL-0305 in placement without pins
top_03,sfp_top,global place,370.224x264.33,,,n/a,n/a,n/a,,,,,regions before full placement; GPL-0305 again; regions dropped
top_04,sfp_top,place,370.224x264.33,-60.3,-980.9,n/a,n/a,n/a,11026.7,74543,18.0,,soft blockages over the channels; misses in u_fp_gen
top_05,sfp_top,place,370.224x264.33,8.9,0.0,n/a,n/a,n/a,11100.2,74921,17.9,1.06,against lane_06 views; flow checks pass
lane_07,sfp_lane,detailed route (stopped),81.756x163.62,0.3,0.0,0.0,0,8859,,,,,lane_06 placement with clock tree hooks; figures at global route with the 200 ps sum margin; router stuck at memory pins 8 nm off track
lane_08,sfp_lane,GDS and sign-off,81.756x163.62,28.2,0.0,8.7,0,0,6107.8,46550,30.0,,commit 53d486c with memories on tracks; signoff: setup SS +28.2 ps; hold FF +8.7 ps; IR 0.67%; power 39.1 mW; sum registers 186.7 ps; failed structure (tok_data[143]) and electrical (scan ports unbuffered)
top_06,sfp_top,clock tree (stopped),370.224x264.33,-2965.0,,,,,,,,,placed lane views; scan_en timed after the tree: every scan-enable pin failed (-2965 ps at the APB registers); scan_en made a flow false path after the tree
top_07,sfp_top,clock tree (stopped),370.224x264.33,-2091.4,,,,,,,,,placed lane views; lane scan inputs 300 um from their ports at -2091 ps in functional mode
top_09,sfp_top,global route (failed),370.224x264.33,-74.5,-1298.1,-76.7,22,,,,,,lane_08 views; after the tree tready and pt_in_valid short at their clock gates (-74.5 and -40.6 ps); GRT-0116 with 22 gcells of M6 over lane 2
lane_09,sfp_lane,GDS and sign-off,81.756x163.62,35.7,0.0,4.0,0,0,6101.5,46550,28.8,,commit d173a4d; SIGNOFF PASS; IR 0.67%; power 39.1 mW; sum registers 183.7 ps routed (200.1 at global route)
top_10,sfp_top,clock tree (failed),370.224x264.33,-25.4,-4925.2,-41.2,,,,,,,"lane_09 views and enables at the tile port and pass-through; hold repair stopped at its buffer limit (RSZ-0060, 18197 buffers) with 9866 hold endpoints, nearly all shift paths between flops of different clock branches"
top_11,sfp_top,GDS and sign-off,370.224x264.33,-24.6,-244.5,met,0,15,92296.4,74335,16.3,,commit bc1d82b against lane_09 views; signoff fails slack (26 endpoints); slew (164 pins at SS); IR 4.19% VDD and 6.00% VSS; 15 router violations and 5 shorts at west-edge M6 pins; flat timing -24.6 ps setup and -7.6 ps hold
top_12t,sfp_top,global route (trial),370.224x264.33,-0.01,-0.01,met,0,,,,17.2,,commit 2008181 in a separate build with lane_09 views; slices and station 1 anchored below their pins; edge pins on M4; slew margin 20%; 9250 hold buffers; targets met; stopped at global route
lane_10,sfp_lane,GDS and sign-off,81.756x163.62,21.8,0.0,7.6,0,0,6066.5,46550,,,commit 44e9603 (rebuild of the frozen RTL from the committed flow); SIGNOFF FAIL on electrical only: 7 pins up to 0.329 ns against 0.32 at FF; sum registers 187.4 ps routed
lane_11,sfp_lane,GDS and sign-off,81.756x163.62,22.4,0.0,6.6,0,0,6067.1,46550,,,commit f743f05 plus a 10% slew margin at global route (rerun from global route); SIGNOFF PASS; power 39.06 mW
eco_01,sfp_lane,ECO detailed route (stopped),81.756x163.62,,,,1928,5063,,,,,cone replacement on lane_11: 3032 cells removed and 3516 added; routing did not converge
top_13,sfp_top,detailed route (database lost),370.224x264.33,-1.26,-4.1,met,0,0,,,,,"lane_11 views and the new grid; GRT 25 slew violations, 11393 hold buffers; detailed route 0 violations in 76 min; stage failed afterwards on a hook naming a removed script, so 5_2_route.odb was not written"
eco_02,sfp_lane,ECO detailed route (not converged),81.756x163.62,,,,0,195,,,,,new cells spread by global placement with the old cells fixed; GRT overflow 0; detailed route stalled near 195 violations after iteration 6; flag path -58.5 ps before routing (placement parasitics)
eco_03,sfp_lane,ECO repair route (stopped),81.756x163.62,-30.9,,8.4,0,13,,,,,every wire destroyed and the lane routed again in full after repair at global route: 0 router violations in 23 min; flag path -30.9 ps after routing (flow's own extraction); the repair after routing added 57 hold buffers at the flow's 15 ps margin and their reroute among kept wires stayed at 13 violations with the router at 24 GB; stopped by hand to keep the top's route alive
top_14,sfp_top,GDS and sign-off (DRC stopped),370.224x264.33,-58.2,-9407,-2.0,0,0,,,,,top_13 rerouted from global route: router 0 violations in 81 min (23.3 GB); sign-off setup -58.2 ps at 632 endpoints (pt_in to station 1 and engine tokens to the slices); 50 slew pins; port skew 66.6 ps at 258 registers; lane master in the database is lane_09's; routing and LVS clean
repair_r2,sfp_top,route repair (stopped),370.224x264.33,,,,0,593040,,,,,top_14 read from DEF with the lane_11 LEF; repair met setup on its estimate (137 added and 395 resized); detailed route 593040 violations at 20% of the first pass
repair_r3,sfp_top,route repair (stopped),370.224x264.33,,,,0,584209,,,,,top_14 database as written; same repair; 584209 violations at 20% of the first pass
repair_r4,sfp_top,route repair (stopped),370.224x264.33,,,,0,582987,,,,,incremental global route with every guide kept; 582987 violations at 20% of the first pass; cause open
eco_04,sfp_lane,ECO GDS-ready database,81.756x163.62,-11.5,,8.4,0,0,,,,,hold after routing repaired only where it fails; flag path -11.5 ps after the reroute of four resized cells (flow extraction)
eco_05,sfp_lane,ECO second route (stopped),81.756x163.62,-30.5,,8.5,0,,,,,,flag clock behind two delay buffers; -30.5 ps after the first detailed route; superseded by eco_06
eco_06,sfp_lane,ECO sign-off,81.756x163.62,9.2,0.0,8.7,0,12553,6118.8,49416,,,"setup repaired to 25 ps at global route; sign-off passes timing (SS +9.2 ps, FF hold +8.7 ps), IR 0.67%, bench 15/15, frozen; fails routing, DRC and LVS because extraction dropped the router's patches"
eco_07,sfp_lane,ECO sign-off,81.756x163.62,6.0,0.0,8.9,0,0,6118.8,49416,,,"database written before extraction and no repair after routing; all 29 sign-off checks pass (routing, DRC and LVS clean); the first run failed only its record check, and the run with --record followed"
lane_12,sfp_lane,GDS and sign-off,81.756x163.62,23.3,0.0,5.5,0,0,6055.2,46550,,,make final-lane abstract-lane at 8 threads on a new machine (commit 1fee2cc; lane files as for lane_11); signoff run signoff/sfp_lane.toml: SIGNOFF PASS in one run (29 checks; record check passed against lane_11's row); power 39.00 mW; IR 0.67%
eco_08,sfp_lane,ECO and sign-off,81.756x163.62,30.6,0.0,9.7,0,0,6117.3,49410,,,"make eco-lane eco-lane-views at 8 threads on lane_12 (commit 1fee2cc): 2995 cells removed and 3510 added; 45921 nets rerouted, 0 router violations in one pass; signoff run signoff/sfp_lane_eco.toml: every check passed, record failed on setup (30.6 against eco_07's 6.0 ps, a different base lane); the run with --record then gave SIGNOFF PASS (29 checks); power 39.25 mW"
top_15,sfp_top,GDS and sign-off,370.224x264.33,-67.0,-1847,0.65,0,0,12515.6,74335,16.2,,make final-top at 8 threads from synthesis against lane_12's views (commit 1fee2cc); GRT -3.3 ps; detailed route 0 violations in 110 min; signoff run signoff/sfp_top.toml complete in one run: fails on setup (63 endpoints; pt_in_valid into station 1); slew 133 pins SS; port skew 90.9 ps (head registers 91 ps late behind three delay buffers); clock slew 60.1 ps TT on 4 pins; hold; DRC; routing; LVS; macros and goals pass; power 226.2 mW
repair_r5,sfp_top,route repair (stopped),370.224x264.33,,,,0,8208,,,,,top_15 with the route repair started from the final stage's SPEF: 129 cells added; first router iteration ended at 8208 violations (top_14's repairs: over 580000 at 20%); stopped for repair_r6
repair_r6,sfp_top,route repair (failed),370.224x264.33,,,,0,946,,,,,top_15 brought to the clock plan (two head delay buffers removed; one leaf driver BUFx8 to BUFx12) and repaired: 183 cells added; 81 resized; 2 removed; 2017 nets rerouted at 8 threads; router 8443 violations after the first iteration and 960 after the second; stopped in the third on DRT-1231 (g_engine[2].u_engine.p3_high[24]/SI without access point)
repair_r7,sfp_top,route repair (failed),370.224x264.33,,,,0,1247,,,,,as repair_r6 with the nets of cells beside each legalized cell rerouted too (2885 more nets; 4861 in all) at 12 threads; router 13662 violations after the first iteration; stopped in the third on the same DRT-1231 at g_engine[2].u_engine.p3_high[24]/SI
repair_r8,sfp_top,route repair and sign-off,370.224x264.33,6.3,0,-4.5,0,0,12536,74335,,,top_15 with the route repair at 8 threads (commit 3204ce4): clock plan applied; 239 cells added; 81 resized; every net routed again (93241) on the kept guides: 0 router violations in 106 min; signoff run signoff/sfp_top.toml --record: SIGNOFF OPEN; hold -4.5 ps FF at 2 memory write-data pins; slew 6 pins SS (worst 0.394 ns); port skew 53.2 ps at 2 geometry registers; IR tool row; DRC; LVS; routing pass; power 226.25 mW
eco_top_01,sfp_top,ECO and sign-off,370.224x264.33,-64.2,-64,0.0,0,0,12551,74335,,,make eco-top recipe run by hand at 8 threads on repair_r8 (commit 412ac7a) with the ECO'd lane's views: 204 cells added; 21 resized; every net routed again (93631): 0 router violations in 103 min; signoff run signoff/sfp_top_eco.toml --record: SIGNOFF FAIL; setup -64.2 ps at one pass-through input behind a repair BUFx2 on a long wire; slew 5 pins SS; port skew 53.8 ps; IR tool row; hold; DRC; LVS; routing and frozen pass; power 227.31 mW
repair_r9a,sfp_top,route repair (failed),370.224x264.33,,,,,,,,,,top_15 at 12 threads (commit 845283f before its fixes): stopped at the input-port step on STA-0100 (get_nets -of_objects on a port)
repair_r9b,sfp_top,route repair (failed),370.224x264.33,,,,,,,,,,top_15 at 12 threads: stopped in setup repair on GRT-0703 after a buffer removal merged two nets; the ECO trial on repair_r8 stopped the same way
repair_r9c,sfp_top,route repair (failed),370.224x264.33,,,,,,,,,,top_15 at 12 threads: stopped in the legalization before repair on DPL-0033 (the upsized leaf buffer overlapped a register)
eco_trial_r8,sfp_top,ECO estimate,370.224x264.33,15.1,,12.0,,,,,,,top ECO stage on repair_r8 up to the repaired estimate (REPAIR_ESTIMATE_ONLY=1; commit 845283f): 444 cells added; long-wire and load buffers BUFx4f to BUFx16f; no BUFx2 wire buffer; not routed
repair_r9,sfp_top,route repair (stopped),370.224x264.33,15.4,,12.0,0,12,,,,,top_15 at 12 threads (commit 845283f): 32 input-port buffers at 256 ps; repaired estimate setup +15.4 ps; hold +12.0 ps; router at 12 violations from the 27th to the 51st iteration (9 to 13); stopped without a report
repair_r10,sfp_top,route repair and sign-off,370.224x264.33,-60.9,-1674,4.0,0,0,12582,74335,16.1,,top_15 at 12 threads (commit d5a6b22): clock plan; 11 input-port buffers; 654 cells added; 68 resized; every net routed again (93079): 0 router violations in 72 min; signoff run signoff/sfp_top.toml --record: SIGNOFF FAIL only on the stale clocks pending row; with the row removed a second complete run --record gave SIGNOFF OPEN (26 passed); setup -60.9 ps SS at 54 endpoints and 55 slew pins SS all on net16815 (pt_in_valid into station 1); hold +4.0 ps FF; port skew 40.9 ps (met); IR tool row; DRC; LVS; routing pass; power 226.39 mW
trial_r11,sfp_top,route repair estimate,370.224x264.33,15.4,,12.0,,,,,,,top_15 at 12 threads (commit f9263be; REPAIR_ESTIMATE_ONLY=1): 3 nets of more than 32 loads over 300 ps at SS on their extraction split into 12 buffers (net16815; net14842; net17412); repaired estimate as repair_r10; not routed
repair_r11,sfp_top,route repair and sign-off,370.224x264.33,8.7,0,3.5,0,0,12583,74335,16.1,,top_15 at 12 threads (commit f9263be): clock plan; 11 input-port buffers; 3 high-fanout nets split (12 buffers); 664 cells added; 67 resized; every net routed again (93081): 0 router violations in 67 min; first signoff run --record -j 3 failed only on the stale slack and electrical pending rows and was stopped; rows removed; second complete run --record -j 3: SIGNOFF OPEN (28 passed; open: ir tool row); setup +8.7 ps SS; hold +3.5 ps FF (memory write data; estimate); 0 slew pins; port skew 41.6 ps; clock slew 56.2 ps; DRC; LVS; routing pass; power 226.38 mW; utilization 73.9%; flat timing PASS in all four sessions; ir-spread 0.97%/0.99% PASS
eco_top_02,sfp_top,ECO and sign-off,370.224x264.33,11.5,0,11.1,0,0,12592,74335,16.1,,repair_r11 with eco_08's views at 12 threads (commit f9263be; the first start was stopped by the out-of-memory killer in the router beside a sign-off session): 66 cells added; 8 resized; 94221 nets routed: 0 router violations; final -4.5 ps SS at pt_in_data[306]; vt_swap.tcl: 6 cells one threshold step faster: +10.3 ps; signoff run signoff/sfp_top_eco.toml --record -j 6: SIGNOFF OPEN (29 passed; open: ir tool row 3.02%/4.52%); setup +11.5 ps SS; hold +11.1 ps FF; 0 slew pins; port skew 41.2 ps; frozen; DRC; LVS; routing pass; power 227.41 mW; targets met; scan shift PASS; eco-ir-spread PASS; flat timing PASS in all four sessions; signoff run --release -j 5 (own folder): SIGNOFF FAIL on the ir tool row (30 passed)
lane_13,sfp_lane,GDS and sign-off (make signoff),81.756x163.62,23.3,0.0,5.5,0,0,6055.2,46550,29.1,,"make signoff in a clean clone of b3db4e6 at 8 threads: synthesized netlist, databases, final netlist, LEF and Liberty the same bytes as lane_12 (GDS differs in its header dates only); signoff run SIGNOFF PASS with lane_12's figures (lock N/A: no lock beside the clone)"
eco_09,sfp_lane,ECO and sign-off (make signoff),81.756x163.62,30.6,0.0,9.7,0,0,6117.3,49410,,,"make signoff in the same clone: ECO'd netlist, database, LEF and Liberty the same bytes as eco_08; signoff run SIGNOFF PASS with eco_08's figures"
top_16,sfp_top,GDS (make signoff),370.224x264.33,-21.9,-21.9,-1.1,0,0,,74335,,,"make signoff in the same clone at 8 threads: synthesis, floorplan and placement the same bytes as top_15; clock tree at the current plan (one head delay buffer, one geometry buffer); setup after repair at global route -1.0 ps; detailed route 0 violations in 94 min (23.5 GB); flow final estimate setup -21.9 ps, hold -1.1 ps; route repair running"
repair_r12,sfp_top,route repair (make signoff),370.224x264.33,-87.0,,10.0,0,0,,74335,,,"make signoff in the same clone at 12 threads on top_16: clock plan 131 port-register buffers; 10 input-port buffers; 3 nets split; repaired estimate -34.0 ps (u_pt_station1.out_data[403]); 93003 nets routed to 0 violations; final -86.7 ps at SS on that one endpoint (next +6.3 ps); vt_swap 3 cells, -87.0 ps"
eco_top_03,sfp_top,ECO (make signoff; stopped),370.224x264.33,,,,,,,,,,"make signoff in the same clone on repair_r12 with eco_09's views: stopped in the route repair's clock plan on a name the first run had used (clock_port_delay_0); fixed to take the first free name, then passed in a plan-only run"
trial_r13,sfp_top,route repair estimate only,370.224x264.33,16.0,,12.0,,,,74335,,,"route repair up to the repaired estimate (REPAIR_ESTIMATE_ONLY=1, 12 threads) on top_16 with the port-chain bypass (commit 7842ce0): 5 chains under 15 ps, 22 buffers removed; 353 cells added, 9 resized; repaired estimate setup +16.0 ps SS, hold +12.0 ps FF (repair_r12: -34.0 / +12.0); not routed"
trial_r15,sfp_top,route repair estimate only,370.224x264.33,16.0,,12.0,,,,74335,,,"route repair up to the repaired estimate on top_16 with an input-port buffer on each port whose chain was bypassed from the pin: 5 port buffers added for the bypasses (their loads read 74.7 to 171.0 ps on the old extraction); 357 cells added; repaired estimate +16.0 ps setup SS, +12.0 ps hold FF; not routed"
repair_r13,sfp_top,route repair and sign-off (make signoff),370.224x264.33,17.7,0.0,11.5,0,0,12530,74335,16.3,,"make signoff resumed in the release clone at 7842ce0 (lane and top through GDS kept by their stage keys), 12 threads on top_16: 5 port chains bypassed (22 buffers); 92993 nets routed to 0 violations; final +19.8 ps SS; vt_swap 0 cells; signoff run signoff/sfp_top.toml -j 6: SIGNOFF FAIL (28 passed; failed electrical: 1 slew pin hold30525/A 344.6 ps at SS on pt_in_data[420]'s bypassed net; open ir tool row 3.00%/4.49%); setup +17.7 ps SS; hold +11.5 ps FF; port skew 46.4 ps; power 226.29 mW; targets met; scan shift PASS 24 chains; flat timing PASS all four sessions (func SS +17.5; hold FF +4.8); ir-spread 0.97%/0.99% PASS"
eco_top_04,sfp_top,ECO and sign-off (make signoff),370.224x264.33,15.4,0.0,10.1,0,0,12540,74335,,,"make signoff in the same clone: top ECO on repair_r13 with eco_09's views at 12 threads: 79 cells added (port_buffer_12 at pt_in_data[420]); 93527 nets routed to 0 violations; vt_swap 0 cells; signoff run signoff/sfp_top_eco.toml -j 6: SIGNOFF FAIL (29 passed; failed clocks: port skew 47.5 ps at u_vox_load.wr_data[24] against 47.15; open ir tool row 3.02%/4.52%); setup +15.4 ps SS; hold +10.1 ps FF; 0 slew pins; frozen pass; power 227.33 mW; targets met; scan shift PASS"
plan_late,sfp_top,top ECO clock plan only,370.224x264.33,,,,,,,,,,"the top ECO stage on repair_r13 with the late port-register step (52b11e6), REPAIR_PLAN_ONLY=1, 4 threads: 4 leaves of u_vox_load.head_clk to BUFx8_ASAP7_75t_SL; latest port register 46.4 to 40.9 ps after the mean (estimate before routing); not routed"
repair_r14,sfp_top,route repair and sign-off (scratch clone),370.224x264.33,8.6,0.0,10.5,0,0,12531,74335,,,"route repair at 232c673 on top_16 in a scratch clone at 8 threads (outside make signoff): 5 chains bypassed and 5 port buffers for them; 0 router violations; final +1.6 ps at SS (pt_in_data[312]); vt_swap 2 cells +9.5 ps; signoff run signoff/sfp_top.toml -j 8: SIGNOFF FAIL (26 passed; failed electrical: input107/A 322.5 ps on pt_in_data[135] (283.1 ps on top_16 before the reroute); clocks: port skew 47.7 ps at u_vox_load.wr_data[24]; levels and record: no lane sign-off in the scratch clone, so power (70.3 mW) and IR left the lanes out and are not valid); setup +8.6 ps SS; hold +10.5 ps FF"
trial_r16,sfp_top,route repair estimate only,370.224x264.33,16.0,,12.0,,,,74335,,,"route repair up to the repaired estimate on top_16 with the input-port and high-fanout threshold at 270 ps (was 300 ps): 31 port buffers (26 over the threshold, 5 for bypassed chains), 4 high-fanout nets split with 14 buffers (net16258 at 282.7 ps added); late port registers: 3 leaves to SLVT, latest 46.0 to 40.5 ps (estimate); 370 cells added; repaired estimate +16.0 ps setup SS, +12.0 ps hold FF; not routed"
trial_r17,sfp_top,route repair estimate only,370.224x264.33,16.0,,12.0,,,,74335,,,"route repair up to the repaired estimate on top_16 with each input-port buffer set halfway between its pin and its loads: the 31 port buffers legalize into the channel east of lane 2 from y 175.2 to 248.9 um (trial_r16: 29 of 31 within 3 um of (276, 262)); 366 cells added; repaired estimate +16.0 ps setup SS, +12.0 ps hold FF; not routed"
repair_r15,sfp_top,route repair (make signoff in the release clone; stopped after the stage),370.224x264.33,12.1,,11.4,0,,,74335,,,"route repair at 2150bb0 on top_16, 12 threads, 31 port buffers set halfway between pin and loads: 0 router violations; final -17.5 ps at SS, vt_swap 10 cells +12.1 ps, hold +11.4 ps FF; port nets read on its extraction (OpenSTA session, SS): 6 over 320 ps (16 over 270 ps), worst pt_in_data[250] 434.2 ps into port_buffer_20 at 274.4, 175.2 um; make signoff stopped in the top ECO, no sign-off run"
repair_r16,sfp_top,route repair (make signoff in the release clone),370.224x264.33,,,,,1,,74335,,,"route repair at 4605d74 on top_16, 12 threads, 31 port buffers at the pins (270 ps): repaired estimate +16.0 ps setup SS, +12.0 ps hold FF; detailed router 25490, 2722, 1528, 102, 13 violations in its first five iterations, then 1 to 7 to the end of 64: 1 left, a short on M2 between pt_in_data[232] and pt_in_data[18] at (271.87, 264.28) um, the head of the channel east of lane 2 where 29 of the buffers stand; stage failed (FLW-0963), make signoff stopped there; no sign-off"
trial_r18,sfp_top,route repair estimate only,370.224x264.33,16.0,,12.0,,,,74335,,,"route repair up to the repaired estimate on top_16 with each port buffer set below its pin by one of ten steps of four rows: the 29 buffers of the east channel legalize over y 254.1 to 263.5 um and x 274.4 to 276.3 um (trial_r16: within 3 um of (276, 262)); repaired estimate +16.0 ps setup SS, +12.0 ps hold FF; not routed"
repair_r17,sfp_top,route repair and sign-off (make signoff in the release clone),370.224x264.33,16.5,0.0,7.0,0,0,12532,74335,16.3,,"route repair at c52ae5e on top_16, 12 threads, 31 port buffers set below their pins by one of ten steps of four rows: repaired estimate +16.0 ps setup SS, +12.0 ps hold FF; router 25477, 3004, 1825, 132, 9, then 3 to 2, 0 at its 14th iteration; final -0.4 ps at SS, vt_swap 4 cells +17.4 ps, hold +7.0 ps FF, no slew or capacitance pin in the stage's final report; port nets on its extraction (OpenSTA session, SS): none over 320 ps, worst pt_in_data[229] 307.0 ps (unbuffered, 261.7 ps on top_16); signoff run signoff/sfp_top.toml -j 6 (make signoff, 21:22 to 22:06): SIGNOFF OPEN (29 passed; open: ir tool row 3.00% VDD / 4.49% VSS); setup +16.5 ps SS, +159.8 ps FF; hold +7.0 ps FF, +23.0 ps SS; shift setup +715.7 ps SS; 0 slew pins, worst wire19018/A 307.0 ps at SS; port skew 42.9 ps (u_vox_load.wr_data[226]); clock slew 52.2 ps; DRC 0, LVS clean, router 0; 93163 placed; utilization 73.8%; SLVT 16.3%; power 226.32 mW; targets met; scan shift PASS 24 chains; flat timing PASS all four (func SS +16.0, hold FF +4.8 ps); ir-spread 0.97% VDD / 0.99% VSS PASS"
eco_top_05,sfp_top,ECO and sign-off (make signoff in the release clone),370.224x264.33,12.1,0.0,11.2,0,0,12542,74335,16.3,,"make signoff at c52ae5e: top ECO on repair_r17 with the ECO'd lane's views (eco_09's bytes), 12 threads, 20:24 to 21:21: clock plan 50 buffers and one leaf to SLVT (u_vox_load.head_clk, latest port register 42.9 to 41.6 ps, estimate); 2 input-port buffers (pt_in_data[199], pt_in_data[229]); 100 cells added, 1 resized, 93 rewired; repaired estimate +17.4 / +12.0 ps; 93530 nets routed (356 on new guides), router 0 violations at its 14th iteration; final +2.9 ps SS (0.5 ps read by vt_swap), vt_swap 6 cells on one endpoint +12.6 ps, hold +11.2 ps FF; signoff run signoff/sfp_top_eco.toml -j 6 (21:22 to 22:08): SIGNOFF OPEN (30 passed; open: ir tool row 3.02% VDD / 4.52% VSS); setup +12.1 ps SS, +159.1 ps FF; hold +11.2 ps FF, +25.5 ps SS; 0 slew pins, worst 271.5 ps; port skew 42.2 ps; frozen logic, pins, pin order, outline pass against repair_r17; DRC 0, LVS clean; 93263 placed; utilization 73.8%; SLVT 16.3%; power 227.35 mW; targets met; scan shift PASS; eco flat timing PASS all four (func SS +13.8, hold FF +5.4 ps); eco-ir-spread 0.97% / 0.99% PASS; make handoff 22 files; signoff run --release by hand (-j 4, own folder): SIGNOFF FAIL on ir alone, 30 passed"
lane_14,sfp_lane,GDS and sign-off (make signoff in a fresh clone),81.756x163.62,23.3,0.0,5.5,0,0,6055.2,46550,29.1,,"make signoff in a fresh clone of 4b7474b with an empty build/, 8 threads, 22:32 to 23:04 (lane to GDS and views): final database, netlist, LEF and Liberty the same bytes as lane_13 (GDS differs in its header dates only); signoff run SIGNOFF PASS, 29 passed, with lane_13's figures"
eco_10,sfp_lane,ECO and sign-off (make signoff in a fresh clone),81.756x163.62,30.6,0.0,9.7,0,0,6117.3,49410,29.7,,"same clone: ECO'd database, netlist, LEF and Liberty the same bytes as eco_09; signoff run SIGNOFF PASS, 30 passed, with eco_09's figures"
top_17,sfp_top,GDS (make signoff in a fresh clone),370.224x264.33,,,,0,,,74335,,,"same clone, 8 threads, 23:04 to 01:17: synthesized, placed, clock-tree, routed and final databases, final DEF and netlist the same bytes as top_16 (global route log differs in run times only; SPEF in its *DATE line only)"
repair_r18,sfp_top,route repair and sign-off (make signoff in a fresh clone),370.224x264.33,16.5,0.0,7.0,0,0,12532,74335,16.3,,"make signoff in the fresh clone of 4b7474b, resumed at the same commit after the session stop (route repair begun again, 12 threads, 01:45 to 02:43): repaired estimate +16.0 / +12.0 ps, router 0 violations, final -0.4 ps SS, vt_swap 4 cells +17.4 ps, hold +7.0 ps FF; final database, DEF, netlist and SDC the same bytes as repair_r17 (SPEF differs in its *DATE line only); its signoff run -j 6 was ended at 03:52 by the out-of-memory killer (a third top sign-off run, the --record run, stood beside make signoff's two) and ran again alone 04:42 to 05:26: SIGNOFF OPEN (29 passed; open: ir tool row 3.00% VDD / 4.49% VSS) with repair_r17's figures (setup +16.5 SS / +159.8 FF, hold +7.0 FF / +23.0 SS, shift +715.7 ps, worst slew 307.0 ps, port skew 42.9 ps, DRC 0, LVS clean, 93163 placed, 73.8%, 226.32 mW); targets met; scan shift PASS; flat timing PASS all four (func SS +16.0, hold FF +4.8 ps), same summary; ir-spread 0.97% / 0.99% PASS; signoff run --record (second clone, -j 3): SIGNOFF OPEN, 28 passed, 14 figures to runs/signoff.csv"
eco_top_06,sfp_top,ECO and sign-off (make signoff in a fresh clone),370.224x264.33,12.1,0.0,11.2,0,0,12542,74335,16.3,,"same clone at 4b7474b: top ECO on repair_r18 with eco_10's views, 12 threads, 02:43 to 03:42: router 0 violations, final +2.9 ps SS, vt_swap 6 cells +12.6 ps, hold +11.2 ps FF; final database, DEF, netlist and SDC the same bytes as eco_top_05; signoff run -j 6 (03:42 to 04:30): SIGNOFF OPEN (30 passed; open: ir tool row 3.02% / 4.52%) with eco_top_05's figures; eco flat timing PASS all four, same summary as eco_top_05; eco-ir-spread 0.97% / 0.99% PASS; make handoff 22 files, the same bytes as at c52ae5e but GDS (BGNLIB and BGNSTR dates), SPEF (*DATE) and the sign-off reports; make signoff exit 2 at 05:36 on the two sum-register margin steps alone"
lane_15,sfp_lane,GDS and sign-off (relayout of the RTL mends),81.756x163.62,23.3,0.0,5.5,0,0,6055.2,46550,29.1,,"ad2aa16 and aec2004 with an empty build/, 8 threads, 13:48 to 14:32 (lane to GDS and views); lane inputs unchanged since lane_14; signoff run signoff/sfp_lane.toml -j 5 --record: SIGNOFF PASS, 28 passed, lane_14's figures; scan_en now timed in shift: timed endpoints 16,332 to 20,236, exceptions 2 to 1, from scan_en +4,379 ps setup SS, +16.6 ps hold FF; targets met; scan shift PASS 4 chains; sum-register margin 180.8 ps (listed miss)"
eco_11,sfp_lane,ECO and sign-off (relayout of the RTL mends),81.756x163.62,30.6,0.0,9.7,0,0,6117.3,49410,29.7,,"saturating-sum ECO on lane_15, 8 threads, 15:00 to 15:30; signoff run signoff/sfp_lane_eco.toml -j 5 --record: SIGNOFF PASS, 29 passed, eco_10's figures (46,832 synthesized cells); targets met; scan shift PASS; sum-register margin 30.6 ps (listed miss); stand-alone constraints read back equal at all 224 ports"
top_18,sfp_top,GDS (relayout of the RTL mends),370.224x264.33,-11.0,-31.0,-6.4,0,0,,,,,"ad2aa16 against lane_15's views, 8 threads, 14:32 to 18:40 with the route repair: synthesis 73,813 cells (report_synth), placement 14:36 to 14:54, clock tree 9 min, global route 15:08 to 15:50 (repair at global route -7.8 ps), detailed route 0 violations at its 16th iteration in 82 min (22.8 GB; 25353, 3097, 2112, 132, 21, ... 0); flow final estimate setup -11.0 ps, hold -6.4 ps, 40 slew pins; 101,104 instances without fill, 73.6% utilization"
repair_r19,sfp_top,route repair and sign-off (relayout of the RTL mends),370.224x264.33,0.1,0.0,2.2,0,0,12322.3,73813,15.8,,"route repair on top_18, 12 threads, 17:18 to 18:40: repaired estimate +15.7 ps setup SS, +12.0 ps hold FF; router 0 violations at its 28th iteration (26542, 3242, 2160, 150, 54, ...); final -9.2 ps SS, vt_swap 11 cells -1.9 ps, hold +2.0 ps FF (flow's extraction); signoff run signoff/sfp_top.toml -j 4 --record (from 18:42, beside the top ECO): setup func +0.1 ps SS, hold func +2.2 ps FF; FAIL slack hold/shift -11.5 ps FF (scan_en to u_vox_load.wr_data[187] SE, 1 endpoint), electrical 1 slew pin 390.1 ps SS (_117766_/A1, pt_in_data[68] port-buffer net), clocks port skew 55.1 ps (2 registers), crossings in shift (mended in the configuration at 48a326c: --only crossings 9 of 9); IR tool row 3.00% VDD / 4.49% VSS (retried); bench, equiv, rtl, gatesim, mutants, DRC (0 judged markers), LVS, routing, placement, grid, power (225.56 mW), macros, goals pass; SIGNOFF FAIL, 24 passed, 90,920 placed, 73.6%; targets met (SLVT 15.8%); scan shift PASS 24 chains; ir-spread 0.97% VDD / 1.01% VSS PASS; flat timing with lane_15 FAIL: func SS setup -0.2 ps, shift hold -6.0 ps SS / -11.3 ps FF, func FF hold +2.4 ps"
eco_top_07,sfp_top,ECO (relayout of the RTL mends; not finished),370.224x264.33,,,,,,,,,,"top ECO on repair_r19 with eco_11's views, 12 threads from 18:41: repaired estimate +16.0 ps setup SS, +12.0 ps hold FF; router at 6 violations at its 48th iteration at 20:50 (26339, 3346, 2361, 233, 86, 79, ...); not signed off"
repair_r20,sfp_top,route repair (scan_en hold and chain heads; failed in routing),370.224x264.33,,,,,,,,,,"route repair on top_18 at 3163500's changes with the wires of all but 4,033 nets kept, 12 threads, 21:13 to 23:09: before repair hold -15.4 ps at FF with scan_en timed; clock plan put a delay buffer in front of the head of chain 19 (-55.3 ps), earliest -37.3 ps, latest 47.1 ps; repaired estimate +15.7 ps setup SS, +12.0 ps hold FF; router 17,045 and 1,950 violations, then DRT-1231 at u_fp_gen.index_hold[2].j[1]/SI in its third iteration; all wires cleared and routed again in the same session: 1,950 violations after 64 iterations (FLW-0963); no database"
eco_top_08,sfp_top,ECO and route mend (scan_en hold and chain heads; not routed),370.224x264.33,,,,,2,,,,,"top ECO on repair_r19 at 3163500 against eco_11's views written from its routed SPEF, 12 threads from 23:12: before repair hold -10.8 ps at FF with scan_en timed, earliest port register -55.2 ps (head of chain 19, delay buffer added), estimate earliest -35.9 ps, latest 46.6 ps; repaired estimate +6.5 ps setup SS (s_axis_vox_tvalid to u_vox_load.u_skid_gate.icg), +12.0 ps hold FF; router 26303, 3318, 2064, 162, 70, ... 2 from its 43rd iteration, ended after its 60th at 02:56 on 2 shorts between pt_in_data nets at (272, 263.4) um, M2 and M4 (FLW-0963); route mend 02:57 to 04:08 on 6_route_failed.odb: 4 nets cleared, 740 and 740 violations, then DRT-1231 at u_fp_gen.index_hold[2].j[1]/SI in its third iteration; not routed, not signed off"
eco_top_09,sfp_top,ECO with the corner keep-out (finished with router violations),370.224x264.33,9.0,,10.4,,3,12331,73813,,,"top ECO on repair_r19 at 2fa8402 against eco_11's views written from its routed SPEF, 12 threads, 05:12 to 09:46: repaired estimate +6.5 ps setup SS, +12.0 ps hold FF (as eco_top_08); router 26200, 3552, 2189, 220, 107, ... 5 from about 06:50, 3 from about 07:35, ended at 09:46 on 3 shorts between pt_in_data nets at lane 2's north-east corner (M2 271.8 263.7, M4 271.8 264.2, M6 272.1 264.1 um; FLW-0963); route mend with net27170 and the 6 port nets cleared stopped by hand after 2 min; finished as it stands at 0d452ff (ROUTE_MEND_AS_IS, 145 s), vt_swap 1 cell, GDS; signoff run signoff/sfp_top_eco.toml -j 6 --record 09:54 to 11:10: SIGNOFF FAIL, 27 passed, routing and LVS fail on the 3 shorts, IR tool row 3.02% VDD / 4.52% VSS (retried); setup func +9.0 ps SS, hold func +10.4 ps FF, shift hold +10.4 ps FF, port skew 46.2 ps SS, DRC pass, power 226.58 mW; targets met; scan shift PASS 24 chains; stand-alone SDC read back at all 1683 ports in both modes"
repair_r21,sfp_top,route repair (corner keep-out; stopped),370.224x264.33,,,,,,,,,,"route repair on top_18 at 0d452ff, 8 threads (ROUTE_REPAIR_CORES=8), beside eco_top_09's router, 08:45 to 10:05: repaired estimate +15.7 ps setup SS, +12.0 ps hold FF (as repair_r20); router 26213 violations after its first iteration, stopped by hand in its second at 10:05 so that eco_top_09's sign-off had the machine; no database"
grt_corner,sfp_top,global route trials (lane 2 corner; scratch session; no database),370.224x264.33,,,,0 to 194,,,,,,"full global routes of repair_r19 with every wire cleared and 30 congestion iterations (77 s each without overflow): no obstruction 0; obstruction over the band between each lane's obstruction and the die edge on M2-M6 194 (167 with 100 iterations), on M2-M5 93; over the band's east 8, 4, 2 and 1.2 um on M2-M6 153, 60, 56, 45, 1.2 um on M2-M5 101; overflow on M5-M7 over lane 2's east end; with the first cells spread (1e012cc) 0 without obstruction, 34 to 178 with one"
eco_top_10,sfp_top,ECO with the first cells spread and the held-net mend and slew stages (open on the IR tool row only),370.224x264.33,5.6,,8.0,,0,12331,73813,,,"top ECO on repair_r19 at 1e012cc against eco_11's views, 12 threads, 13:38 to 15:57: 222 of 513 first cells moved down their channels; repaired estimate +6.5 ps setup SS, +12.0 ps hold FF; router 26461, 3341, 2318, 263, 116, ... 1 from its 22nd iteration, ended on 1 short (pt_in_data[146] to pt_in_data[111], M2, 271.9-272.1 263.6 um; FLW-0963); the old mend read 273 violations by 40% of its first iteration and was stopped; held-net mend at e32d6aa 16:14 to 16:19: 2 nets routed again, 0 violations; vt_swap 6 cells (+5.6 ps SS); sign-off 16:19 to 17:14: SIGNOFF FAIL 26 passed (routing and LVS on stale pending rows only, --only routing,lvs PASS; electrical 2 slew pins 349.8 and 323.6 ps; IR tool row 3.02%/4.52%); setup +5.6 ps SS, hold +8.0 ps FF; slew stage at 6afe8f4 17:15 to 17:19: 2 nets routed again, 0 pins over (265.3, 102.3 ps); final sign-off 17:19 to 17:55 (-j 10 --record): SIGNOFF OPEN, 29 passed, open IR tool row only; setup +5.6 ps SS, hold +8.0 ps FF both modes; targets met; scan shift PASS 24 chains; SDC read back at all 1683 ports both modes; flat timing with eco_11 PASS (+4.1 ps SS, +7.3 ps FF); ir-spread 0.97% VDD 1.01% VSS PASS; hand-off 26 files"
release_guides,sfp_top,make signoff at c1b01b5 stopped in the top ECO (FLW-0971 hold -67.2 ps),370.224x264.33,,,-67.2,,,,,,,"top ECO routed only its 1297 touched nets: the closed top's slew stage had cleared every held net's guides; fix at a1e7bd4 (guides restored; FLW-0976 guide and FLW-0977 wire checks); rebuild at a1e7bd4 reached the top's detailed route (3rd iteration) by 14:30; repair, ECO and sign-off not run"
lane_16,sfp_lane,GDS and sign-off in make signoff at 74b6195,81.756x163.62,23.3,,5.5,,,,,,,"make signoff from an empty build/ at 74b6195, 8 threads, 16:23 to 17:05 (lane to GDS and views); lane sign-off in the release step (-j 6): SIGNOFF PASS, 29 passed (lock counted), lane_15's figures; targets met; scan shift PASS; sum-register margin 180.8 ps (listed miss)"
eco_12,sfp_lane,ECO and sign-off in make signoff at 74b6195,81.756x163.62,30.6,,9.7,,,,,,,"saturating-sum ECO on lane_16, 8 threads, 17:05 to 17:43; release step sign-off (-j 6): SIGNOFF PASS, 30 passed, eco_11's figures; targets met; scan shift PASS; sum-register margin 30.6 ps (listed miss)"
top_19,sfp_top,GDS in make signoff at 74b6195,370.224x264.33,-11.05,-31.0,,,0,,,,,"against lane_16's views, 8 threads, 17:05 to 19:53: placement to 17:30, clock tree to 17:44, global route to 18:27, detailed route 0 violations at its 16th iteration in 78 min (peak 23.1 GB; 25353, 3097, 2112, 132, 21, 10, ... 0); flow final estimate setup -11.05 ps, 40 slew pins, 74% utilization (top_18's figures); wire check read alone on 5_2_route.odb: 91,099 nets, 0 without wires"
repair_r22,sfp_top,route repair in make signoff at 74b6195,370.224x264.33,9.0,,0.2,,0,,,,,"route repair on top_19 at 74b6195, 12 threads, 19:53 to 21:21: repaired estimate +15.7 ps setup SS, +12.0 ps hold FF; guide check 91,312 nets, 0 without guides; router 0 violations at its 44th iteration (26922, 3110, 2187, 245, 72, ...); wire check 0 of 91,312 without wires; final -16.9 ps SS, hold -0.2 ps FF; vt_swap 5 cells -17.6 ps SS, +2.4 ps FF; slew stage 7 pins over, 7 nets routed again with 91,305 held (0 restored without wires or guides), final +9.0 ps SS, +0.2 ps FF, 0 pins over (flow's extraction); sign-off not yet run"
lane_17,sfp_lane,GDS and sign-off in the second make signoff at c26d86a,81.756x163.62,23.3,,5.5,,,,,,,"make signoff from an empty build/ at c26d86a, 8 threads, 22:01 to 22:36 (lane to GDS and views); release step sign-off (-j 6): SIGNOFF PASS, 29 passed, lane_16's figures; sum-register margin 180.8 ps (listed miss)"
eco_13,sfp_lane,ECO and sign-off in the second make signoff at c26d86a,81.756x163.62,30.6,,9.7,,,,,,,"saturating-sum ECO on lane_17, 8 threads, from 22:36; release step sign-off (-j 6) done by 23:25: SIGNOFF PASS, 30 passed, eco_12's figures; sum-register margin 30.6 ps (listed miss)"
top_20,sfp_top,GDS in the second make signoff at c26d86a,370.224x264.33,-11.05,-31.0,,,0,,,,,"against lane_17's views, 8 threads, 22:36 to 00:50: clock tree to 23:00, global route to 23:28, detailed route 0 violations in 74 min (peak 23.0 GB; 25353, 3097, 2112, 132, 21, 10, ... 0); final estimate setup -11.05 ps, 73.6% utilization (top_19's figures)"
repair_r23,sfp_top,route repair in the second make signoff at c26d86a; closed top's sign-off by hand,370.224x264.33,8.6,,2.4,,6,,,,,"route repair on top_20, 12 threads, 00:50 to 02:09, every REPAIR line as repair_r22 (guide check 91,312 nets 0 without; wire check 0 of 91,312; slew stage 7 nets routed again, 91,305 held restored; final +9.0 ps SS, +0.2 ps FF flow extraction); signoff run signoff/sfp_top.toml -j 3 by hand beside the top ECO from 02:10: setup func +8.6 ps SS, hold func +2.4 ps FF, shift hold +0.3 ps FF (scan_en to u_vox_load.wr_data[187] SE), 0 data slew pins; FAIL routing 6 M4 spacing violations between the slew stage's rerouted nets (net19218, net19228) and held nets; clocks: clock slew 61.1 ps at TT (limit 60, 1 pin), port skew 47.4 ps SS (limit 47.15, 1 register); two stale pending rows (slew pin, shift hold) removed; mutants pass; DRC, IR and RTL had not ended at 04:01"
