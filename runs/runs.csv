run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
00,2026-12-25,ee4879a,egt_tile,placed,-1.4,-1.4,6.9,,,4269.9,26693 cells; repair_design only; ideal clocks; flow SDC at SS
00,2026-12-25,ee4879a,egt_top,placed,-744.6,-209050.6,3.9,,,5197.9,33767 cells; repair_design only; ideal clocks; flow SDC at SS
01,2026-12-25,ee4879a+,egt_tile,placed,29.0,0.0,16.0,,,4247.2,26427 cells; buffers planned anew; repair_timing -setup; scan_en at shift bound
01,2026-12-25,ee4879a+,egt_top,placed,60.7,0.0,17.4,,,4820.7,27954 cells; as tile; estimates on M4-M7 (53.8 on the kit's mean wire)
02,2026-12-25,ee4879a+,egt_tile,cts,32.7,0.0,10.0,,,4395.4,placement of run 00; 463 clock buffers; skew 32.4 ps; SS and FF loaded; placement wires
02,2026-12-25,ee4879a+,egt_tile,route,20.5,0.0,9.7,0,0,4417.4,repair on global routes; detailed route clean
02,2026-12-25,ee4879a+,egt_tile,eco,33.1,0.0,5.6,,0,4417.4,extracted wires; no round needed
02,2026-12-25,ee4879a+,egt_tile,signoff,38.8,0.0,7.4,,0,4417.4,whole run; layout and timing pass; bench fails on RTL so gatesim power ir open
03,2026-12-25,df69bbf+,egt_tile,cts,32.1,0.0,10.0,,,4389.9,placement of run 01; 479 clock buffers; skew 24.2 ps
03,2026-12-25,df69bbf+,egt_tile,route,15.1,0.0,10.1,0,0,4414.4,repair on global routes; detailed route clean
03,2026-12-25,df69bbf+,egt_tile,eco,22.3,0.0,10.2,,0,4441.2,extracted hold -1.6 ps before the round; 353 hold buffers routed clean
03,2026-12-25,df69bbf+,egt_tile,signoff,29.8,0.0,10.1,,0,4441.2,--only logic timing placement grid routing antenna drc lvs; 18 checks pass
03,2026-12-25,d0acf0b+,egt_tile,signoff,29.8,0.0,10.1,,0,4441.2,same layout with the bench of d0acf0b; --only design bench gatesim power ir rtl coverage mutants pass; 2.90 mW; IR drop 0.27%
04,2026-12-25,34c31db,egt_tile,signoff,29.8,0.0,10.1,,0,4441.2,whole run; SIGNOFF PASS egt_tile (27 checks); recorded in runs/signoff.csv
05,2026-12-25,fbbd4d2+,egt_top,placed,73.3,0.0,22.9,,,4752.5,28095 cells; no rows in the edge strips; spine 62 um; SRAMs on the rows' and M4's common grid; axi_rst_n buffered by hand
05,2026-12-25,fbbd4d2+,egt_top,cts,8.3,0.0,10.0,,,5336.0,1273 clock buffers; SRAM clock pins hung on the register tree; 40 um between tree cells; placement wires
05,2026-12-25,fbbd4d2+,egt_top,route,44.6,0.0,8.9,0,0,5693.0,M2-M7 with 15% of tracks kept free; repair on global routes; detailed route clean
05,2026-12-25,fbbd4d2+,egt_top,eco,46.9,0.0,9.4,,0,5693.0,extracted wires; no round needed; clock slew 57.2 ps at SS
05,2026-12-25,fbbd4d2+,egt_top,signoff,51.5,0.0,9.4,,,5693.0,--only every check but drc; layout and timing pass; structure crossings record open; flat core_clk skew 80.5 ps SS 47.0 ps FF
05,2026-12-25,fbbd4d2+,egt_top,signoff,51.5,0.0,9.4,,0,5693.0,whole run; SIGNOFF OPEN egt_top (27 checks pass); structure crossings record open; 110.98 mW; IR drop 1.41%
06,2026-12-25,606ec54,egt_top,signoff,51.5,0.0,9.4,,0,5693.0,whole run with --record; 28 checks pass; levels fails: the tile's GDS had been restreamed since its own run
06,2026-12-25,606ec54,egt_tile,signoff,29.8,0.0,10.1,,0,4441.2,whole run on the restreamed GDS; SIGNOFF PASS egt_tile (27 checks)
07,2026-12-25,606ec54,egt_top,signoff,51.5,0.0,9.4,,0,5693.0,whole run; 29 checks pass; record fails on power 110.98 mW against 87.78 recorded in run 06 without the tiles' power; power re-recorded with --only power --record
08,2026-12-25,606ec54,egt_top,signoff,51.5,0.0,9.4,,0,5693.0,whole run; SIGNOFF PASS egt_top (30 checks); own checks pass: flat setup +28.3 ps hold +9.4 ps skew 80.5 ps
09,2026-12-26,d1f99b5,egt_top,cts,18.4,0.0,10.0,,,5271.2,placement of run 05; SRAM and tile clock pins fed by arrival from the tiles' clock reports; axi_clk delayed 7 buffers to meet core_clk at the crossings; 3757 hold buffers
09,2026-12-26,d1f99b5,egt_top,route,44.3,0.0,8.2,0,0,5744.0,3671 hold buffers on global routes; detailed route clean
09,2026-12-26,d1f99b5,egt_top,eco,49.2,0.0,9.1,,0,5744.0,extracted wires; no round needed; clock slew 48.1 ps; flat core_clk skew 96.5 ps SS 64.3 ps FF (tiles 3 and 5 fed 50 ps late); core/axi offset at crossings under 8 ps
10,2026-12-26,aeed280,egt_tile,signoff,29.8,0.0,10.1,,0,4441.2,whole run on the layout of run 06 with the GDS streamed without timestamps; SIGNOFF PASS egt_tile (28 checks); the tile's hand-off package gathered from it
11,2026-12-26,97870c2,egt_tile,synth,,,,,,3677.2,24630 cells at WINDOW_DEPTH 38 (28873 at 48; 25356 at 39 does not fit the outline)
11,2026-12-26,97870c2,egt_tile,placed,33.7,0.0,17.9,,,,59.7% placed; worst at u_divide.u_stage_8 and u_merge.u_sums
11,2026-12-26,5a35220,egt_tile,final,33.7,0.0,6.0,,0,,tree cells at most 20 um apart (clock slew 64.3 ps at a gated leaf before); registers 216 to 245 ps after the pin at SS; 2064 and 336 hold buffers
11,2026-12-26,5a35220,egt_tile,signoff,39.0,0.0,6.1,,0,4481.8,"layout and timing checks, 18 pass"
11,2026-12-26,55ff50c,egt_tile,signoff,39.0,0.0,6.1,,0,4481.8,whole run with --record; SIGNOFF PASS egt_tile (27 checks); 4.19 mW; die 7399.8 um2
12,2026-12-26,2d1e87b,egt_top,final,21.4,0.0,6.7,0,0,,tile pins fed from the builder's nets near them; flat core_clk skew 170.4 ps SS 108.5 ps FF
12,2026-12-26,e77ad28,egt_top,final,10.7,0.0,8.9,0,0,,tiles on their own trunk; far gate leaves on repeaters; flat skew 78.6 ps SS 50.5 ps FF; flat setup +0.9 ps hold +1.5 ps
12,2026-12-26,e77ad28,egt_top,signoff,,,,,,,whole run with --record stopped after gatesim failed: the tile's spacing assertion fired from a random start state before the reset reached the tile
12,2026-12-26,5665380,egt_top,final,7.7,0.0,9.4,0,0,,50 early leaves padded by one buffer; flat skew 62.3 ps SS 42.7 ps FF; flat setup +8.2 ps hold +8.7 ps; 9615 hold buffers; clock slew 52.8 ps
13,2026-12-26,7243d72,egt_tile,signoff,39.0,0.0,6.1,,0,4481.8,whole run with --record after the spacing check change (netlists unchanged); SIGNOFF PASS egt_tile (27 checks)
13,2026-12-26,bb3359f,egt_top,signoff,3.9,0.0,9.1,,0,6322.5,whole run with --record; SIGNOFF PASS egt_top (29 checks); 122.6 mW; IR 1.28%; die 101840 um2; own checks pass: flat setup +2.1 ps hold +5.8 ps skew 64.7 ps SS 42.7 ps FF; scan shift 2351 bits 0 wrong; BIST via TAP 5042 cycles
14,2026-12-26,745ea97,egt_tile,signoff,39.0,0.0,6.1,,0,4481.8,release run: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/ in 3155 s; SIGNOFF PASS egt_tile (28 checks) with --release; figures equal run 13
14,2026-12-26,745ea97,egt_top,signoff,3.9,0.0,9.1,,0,6322.5,same command; SIGNOFF PASS egt_top (30 checks) with --release; hand-off package of 28 files; scan shift 2351 bits 0 wrong; own checks pass
15,2026-12-26,af97ec0,egt_tile,final,,,,,0,,chains ordered by clock leaf after the tree; gate copies; delay cells for hold; 337 hold cells (2501 before); clock slew 56.0 ps; the flow's slack of this build was not kept
15,2026-12-26,af97ec0,egt_top,final,35.9,0.0,9.7,,0,,trunk of BUFx16f every 80 um; register tree hung on the trunk; gate copies; 3428 hold cells (9615 before); clock slew 54.3 ps
15,2026-12-26,9a07fe8,egt_tile,signoff,38.4,0.0,3.5,,0,4348.9,whole run with --record; SIGNOFF PASS egt_tile (27 checks); gate copies raised power to 4.68 mW (clock 1.58 mW)
16,2026-12-26,61d958f,egt_tile,final,35.9,0.0,9.0,,0,,no gate copies in the tile; 557 hold cells; clock slew 56.7 ps
16,2026-12-26,61d958f,egt_top,final,53.5,0.0,9.4,,0,,ECO setup floor 25 ps; gate repeaters past 45 um; 3770 hold cells; flat skew 64.1 ps SS (flow parasitics)
16,2026-12-26,61d958f,egt_tile,signoff,43.4,0.0,9.6,,0,4309.9,whole run with --record; SIGNOFF PASS egt_tile (27 checks); 4.09 mW
16,2026-12-26,61d958f,egt_top,signoff,55.4,0.0,8.5,,0,5982.5,whole run with --record; SIGNOFF FAIL egt_top: electrical (one input at 355 ps slew over 320 ps) and goal power_mw 122.82 mW
17,2026-12-26,95dbc21,egt_top,final,43.3,0.0,8.5,50,0,,gate copies only past 60 um; BUFx12 ahead of gates; ECO round on slew and load misses; 4444 hold cells; clock slew 54.6 ps
17,2026-12-26,95dbc21,egt_top,signoff,47.5,0.0,8.7,,0,6043.0,whole run with --record; SIGNOFF FAIL egt_top: goal power_mw 122.61 mW; every other check passed
18,2026-12-26,44a3eb2,egt_top,final,30.1,0.0,8.5,50,0,,leakage recovery: 13630 logic cells to RVT at the ECO stage
18,2026-12-26,44a3eb2,egt_top,signoff,34.7,0.0,8.7,,0,6043.0,whole run with --record; SIGNOFF PASS egt_top (29 checks); 122.51 mW
19,2026-12-26,163056e,egt_tile,signoff,43.4,0.0,9.6,,0,4309.9,release run: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/ in 2215 s; SIGNOFF PASS egt_tile (28 checks) with --release; final DEF and GDS byte-equal to run 16
19,2026-12-26,163056e,egt_top,signoff,34.7,0.0,8.7,,0,6043.0,same command; SIGNOFF PASS egt_top (30 checks) with --release; hand-off package of 28 files; scan shift 2351 bits 0 wrong; own checks pass; final DEF and GDS byte-equal to run 18
20,2026-12-26,-,egt_top_eco1,eco,-25.6,,4.0,,0,,ECO trial 1 on release 1.1's routed top (working copy before 3efa8ce): new cells at the mean of their neighbours; the flush gate of g_column[3].u_cluster.ready_q[0] midway; 576 cells added
20,2026-12-26,-,egt_top_eco1,eco,22.6,,4.0,,0,,"ECO trial 2: gates beside the registers they drive meant, but their weight read as 0; repairs on the placement estimate buffered release paths: 697 cells added"
20,2026-12-26,-,egt_top_eco1,eco,25.5,,8.5,,0,,ECO trial 3: first route then repairs on extracted wires with the release's cells and untouched nets held; 289 cells added
20,2026-12-26,-,egt_top_eco1,eco,25.5,,8.5,,0,,ECO trial 4: the lower band's horizontal tracks kept 90% free for the ECO's global routes; ECO wire in the band 431.6 to 392.8 um
20,2026-12-26,3efa8ce,egt_top_eco1,final,30.0,0.0,8.5,,0,,ECO trial 5: supply nets left out of the nets routed again; 283 cells added; clock slew 55.0 ps
21,2026-12-26,3efa8ce,egt_top_eco1,signoff,33.6,0.0,8.7,,0,6075.6,whole run with --record on the layout of trial 5 with the bench cases of an earlier state of the patch of 7e39154; SIGNOFF PASS egt_top_eco1 (30 checks); 122.585 mW; cells added 283 moved 0 removed 0 resized 0; 701 nets rerouted
22,2026-12-26,10de852,egt_top_eco1,signoff,33.6,0.0,8.7,,0,6075.6,release run: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/ in 4133 s; SIGNOFF PASS egt_tile (27 checks) egt_top (29) egt_top_eco1 (30) with --release (lock not applicable: no lock folder beside the clone); record checks match runs 16 18 21; both hand-off packages of 28 files; scan shift 2351 and 2574 bits 0 wrong; own checks pass on both tops; final DEFs and GDS byte-equal to runs 16 18 21
23,2026-12-26,e82f9ce,egt_top,route,33.4,,9.5,114,0,,revision B baseline with the folded RTL; first global route 78 edges over; 945 setup buffers and 3388 hold cells at routing
23,2026-12-26,e82f9ce,egt_top,final,20.8,0.0,9.2,114,0,5983.3,37194 cells; final stage stops on clock slew 61.1 ps at clkbuf_leaf_3__09196_/A
23,2026-12-26,-,egt_top,route,25.7,,9.2,87,0,,attempt 1: bus ports and end registers from the SRAM row's lower edge up; first global route 35 (31 of 34 reported gcells at the west end)
23,2026-12-26,e6d8aef,egt_top,route,41.0,,10.0,20,0,,attempt 2: no rows in the lower band under the SRAMs; first global route 20 all at the west end; 2098 hold cells no setup buffers
23,2026-12-26,e6d8aef,egt_top,final,30.2,0.0,8.7,20,0,5823.4,34277 cells; final stage stops on clock slew 65.0 ps at clkbuf_trunk_5/A
23,2026-12-26,808f539,egt_top,route,31.6,,10.1,24,0,,attempt 3: bus and scan input buffers in the west bus region; first global route 20; one track over at SRAM edges in the SRAM rows; 2182 hold cells no setup buffers
23,2026-12-26,808f539,egt_top,final,30.1,0.0,7.8,24,0,5826.2,34395 cells; final stage stops on clock slew 68.1 ps at clkbuf_trunk_5/A (trunk partly on M2 and M3 in the upper band)
24,2026-12-26,e82f9ce,egt_top,bench,,,,,,,fold: signoff --only lock design bench coverage mutants on the folded RTL; 8.0 hits 4.0 tags per cycle latency 19; one lane off 7.0 hits; coverage 98.16% lines 97.60% branches; mutants 29/30 and 19/20
24,2026-12-26,d58d89d,egt_tile,signoff,28.3,0.0,7.1,0,0,4322.6,whole run without --record on the tile with 18 spare groups (252 cells); SIGNOFF PASS; 4.083 mW
24,2026-12-26,4ad08f5,egt_top,final,25.9,0.0,10.1,50,0,,spares before the band work: 58 groups 815 cells; first global route 72 over
24,2026-12-26,4ad08f5,egt_top,signoff,27.2,0.0,9.6,50,0,,whole run: SIGNOFF FAIL on electrical (one tie cell on 33 tag bits buffered to 0.506 ns slew) and power 123.04 mW
24,2026-12-26,9a04347,egt_top,final,30.3,0.0,7.5,18,0,,band work merged; a tie cell per tied output; first global route 15 over
24,2026-12-26,-,egt_top,final,-2.1,-2.1,9.5,23,0,,west spare group lowered: the route stage's repair finish resized 16182 cells and added 8698 buffers (route -44.9 ps)
24,2026-12-26,-,egt_top,final,30.2,0.0,9.7,21,0,,route stage repair without its finish; clock slew 67.6 ps SS 62.0 ps TT at clkbuf_trunk_5/A; sign-off clocks 39.4 ps and 88.998 mW without the tiles' own power
24,2026-12-26,-,egt_top,final,30.3,0.0,10.0,17,0,,trunk buffers BUFx24 (not kept): clock slew 70.4 ps SS
24,2026-12-26,-,egt_top,final,30.1,0.0,9.1,13,0,,trunk step 60 um (not kept): clock slew 55.6 ps TT; register mean arrival 408.5 ps
24,2026-12-26,-,egt_top,final,30.1,0.0,8.8,20,0,,register tree on the channel's trunk stage: clock slew 59.0 ps SS 54.5 ps TT; register mean 339.0 ps
24,2026-12-26,d2a7147,egt_top,final,29.1,0.0,10.1,13,0,,second west spare group: 59 groups 829 cells; farthest cell 21.6 um from a group
24,2026-12-26,d2a7147,egt_tile,signoff,44.5,0.0,7.9,0,0,4327.5,whole run with --record; SIGNOFF PASS; 4.098 mW
24,2026-12-26,d2a7147,egt_top,signoff,32.0,0.0,9.9,13,0,6126.2,whole run with --record; SIGNOFF FAIL on structure (net tag_data[0] on another port) and power 122.61 mW
24,2026-12-26,255c704,egt_top,final,23.4,0.0,9.2,21,0,,tile leakage recovery (15854 cells to RVT); first global route 28 over; clock slew 47.8 ps TT; power checks 4.067 mW tile and 121.45 mW block
25,2026-12-26,255c704,egt_tile,signoff,35.4,0.0,7.9,0,0,4327.5,whole run with --record; SIGNOFF PASS (27 checks); 4.067 mW; the release's tile
25,2026-12-26,255c704,egt_top,signoff,29.4,0.0,9.0,21,0,5937.9,whole run with --record; SIGNOFF PASS (29 checks); 121.45 mW; own checks failed flat timing: setup 13.6 ps at SS and hold -1.2 ps at FF (bus_out[197]); scan shift 2358 bits 0 wrong; hand-off 30 files
26,2026-12-26,-,egt_top,final,-1.9,-1.9,9.4,32,0,,trunk allowance 40 ps: three delay buffers at the register tree's root; the ECO round's wires left a scan hop across the die at -1.9 ps
26,2026-12-26,190addd,egt_top,final,27.2,0.0,9.4,32,0,,second ECO round (+26.1 ps); flat on the flow's netlists +27.2 ps SS +9.4 ps FF skew 62.8/42.2 ps latest 403.3 ps; power check 121.95 mW
26,2026-12-26,6dd768a,egt_top,signoff,29.3,0.0,9.2,32,0,6036.8,whole run with --record; SIGNOFF PASS (29 checks); 121.95 mW; own checks pass: flat +29.6 ps SS +9.2 ps FF skew 60.2/44.6 ps latest 402.4 ps; hold cells 4025 top 427 tile; scan shift 2358 bits 0 wrong; BIST 5042 TAP cycles
27,2026-12-26,6dd768a,egt_top,signoff,29.3,0.0,9.2,32,0,6036.8,release run: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/ in 2863 s; SIGNOFF PASS egt_tile (27 checks) egt_top (29) with --release (lock not applicable: no lock folder beside the clone); hand-off 30 files; scan shift 2358 bits 0 wrong; own checks and spare tests pass; final DEF and GDS byte-equal to runs 25 and 26; CI from a fresh clone 14 passed in 912 s
28,2026-12-26,10de852,egt_top_eco1,signoff,,,,,,,release 1.2 built again after release 1.3: make signoff SIGNOFF_OPTIONS=--release from a fresh clone of 10de852 with no lock folder beside it; exit 0 in 3888 s; SIGNOFF PASS egt_tile egt_top egt_top_eco1 with --release; both hand-off packages; scan shift; own checks of both tops pass
29,2026-12-26,e7de9a5,egt_top_eco2,eco,27.2,0.0,9.4,,0,6036.8,metal-only ECO stage builds on release 1.3's final top (flow's figures): 12 spare gates in 4 groups; 27 nets routed again; 0 router markers; rdata_q[2] join +61.2/+116.2 ps; trials -122.3 and -21.8 ps at the D pin and 380 ps of slew before the join moved to the AO221 input and a BUFx24 repeater; sign-off --only logic and --only timing/layout/decks pass
30,2026-12-26,484a88c,egt_top_eco2,signoff,29.3,0.0,9.2,,0,6036.8,whole run with --record; SIGNOFF PASS egt_top_eco2 (30 checks); cells added/removed/moved/resized 0; nets_rerouted 33; 121.95 mW; own checks of the ECO pass: flat +29.6 ps SS +9.2 ps FF skew 60.1/44.6 ps latest 402.3 ps; hold cells 4025; SLVT 8.2% top; chains as release 1.3; scan shift 2358 bits 0 wrong; BIST 5042 TAP cycles with IDCODE 0x2E670001; hand-off 31 files
31,2026-12-26,5e2fb8d,egt_top_eco2,signoff,29.3,0.0,9.2,,0,6036.8,release run: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/ in 4319 s; SIGNOFF PASS egt_tile (27 checks) egt_top (29) egt_top_eco2 (30) with --release (lock not applicable: no lock folder beside the clone); hand-off 30 and 31 files; scan shift of both tops 2358 bits 0 wrong; own checks of both tops and spare tests pass; tile and release 1.3 top final DEF and GDS byte-equal to run 27; ECO top byte-equal to run 30; CI from a fresh clone of 5e2fb8d with an empty HOME 17 passed in 850 s
32,2026-12-27,-,egt_tile,placed,32.1,0.0,15.9,,,4246.7,first placement at 888 ps with release 1.4's settings: 26420 cells; SLVT 20.3%; outline grown to 121.338 x 61.830 um; worst groups divider stage 8 / masked sums / weight scaling / seed middle within 2 ps
32,2026-12-27,-,egt_tile,signoff,26.1,0.0,8.4,0,,,sign-off --only timing at 888 ps on the first routed tile: worst divider stage 9 to 10; flow stopped on clock slew 65.3 ps at TT at u_cluster.u_gate.u_icg/CLK
32,2026-12-27,-,egt_top,placed,47.6,0.0,13.7,,,5194.7,first top placement at 888 ps: 29603 cells; SLVT 18.5%; worst lane out_data_q
32,2026-12-27,-,egt_top,signoff,14.7,0.0,,16,,,sign-off --only timing at 888 ps on the first routed top: bus in +14.7 ps; bus middle +19.6 ps; hits +20.1 ps; lane SRAM read +24.1 ps; first global route 22 edges over; flow +12.3 ps
33,2026-12-27,-,egt_tile,final,21.9,0.0,9.0,0,0,,tile tree: leaf span 25 um and 60 ps at every sink; clock slew 46.5 ps at TT
34,2026-12-27,c6e65ee,egt_tile,signoff,34.0,0.0,,0,,,release 1.4's outline and pins at both levels (0 differences); sign-off --only timing at 888 ps
34,2026-12-27,c6e65ee,egt_top,signoff,1.9,0.0,8.9,16,,,release 1.4's pins: sign-off --only timing at 888 ps; +1.9 ps at scan_lockup_14_52 into tile 5 scan_in (padded lockup leaf at 435 ps); flow +1.1 ps
35,2026-12-27,a8663bb,egt_top,signoff,19.4,0.0,8.9,23,,,lockup leaves unpadded: sign-off --only timing +19.4 ps; own checks fail: flat skew 81.4 ps at SS and flat setup 14.7 ps under the 15 ps floor of release 1.1; 4891 hold cells
36,2026-12-27,d61cc8e,egt_top,signoff,24.1,0.0,9.0,34,,,trunk allowance 31 ps: sign-off --only timing +24.1 ps; own checks pass: flat +26.4 ps (888) +58.2 ps (941) hold +9.0 ps skew 66.6/50.8 ps latest 387.5 ps; 4759 hold cells; first global route 41 edges over; 1 in the lower band
37,2026-12-27,62a2cc5,egt_tile_1125,signoff,34.0,0.0,9.2,0,0,4427.9,whole run with --record at 888 ps; SIGNOFF PASS (27 checks); 4.560 mW; IR 0.31%; cells 25320 synthesized
37,2026-12-27,62a2cc5,egt_top_1125,signoff,24.1,0.0,9.0,34,0,6077.4,whole run with --record at 888 ps; SIGNOFF PASS (29 checks); 129.98 mW with the bench at 0.888 ns; IR 1.17%; levels check on egt_tile_1125's run
37,2026-12-27,62a2cc5,egt_tile,signoff,87.0,0.0,9.2,0,0,4427.9,whole run with --record at 941 ps on the same layout; SIGNOFF PASS (27 checks); 4.270 mW
37,2026-12-27,62a2cc5,egt_top,signoff,60.1,0.0,9.0,34,0,6077.4,whole run with --record at 941 ps on the same layout; SIGNOFF PASS (29 checks); 122.47 mW; own checks pass: flat +26.4 ps (888) +58.2 ps (941) hold +9.0 ps skew 66.6/50.8 ps latest 387.5 ps; hold cells 4759/604; SLVT 19.7/8.4/18.1% (19.9/8.6/18.3% without spares); hand-off 41 files; scan shift 2358 bits 0 wrong; handoff and spare tests pass
38,2026-12-27,62a2cc5,egt_top,signoff,60.1,0.0,9.0,34,0,6077.4,release run: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/ in 5210 s; SIGNOFF PASS egt_tile_1125 (27) egt_top_1125 (29) egt_tile (27) egt_top (29) with --release and record checks matching run 37 (lock not applicable: no lock folder beside the clone); final DEF GDS and netlist of both levels byte-equal to run 37; hand-off 41 files and its tests; scan shift 2358 bits 0 wrong; own checks and spare tests pass; CI from a fresh clone with an empty HOME 14 passed in 960 s
39,2026-12-27,5e2fb8d,egt_top_eco2,signoff,29.3,0.0,9.2,,0,6036.8,release 1.4 built again after release 2.0: make signoff SIGNOFF_OPTIONS=--release from a fresh clone of 5e2fb8d with no lock folder beside it; exit 0 in 5399 s; SIGNOFF PASS egt_tile egt_top egt_top_eco2 with --release; both hand-off packages (30 and 31 files); scan shift; own checks of both tops and spare tests pass; final DEFs and GDS of all three byte-equal to run 31
40,2026-12-27,947af0e,egt_tile_1125,signoff,34.0,0.0,9.2,0,0,4427.9,release 2.0's layout again; whole run with --record and the power window 4325-6988 ns; SIGNOFF PASS (27 checks); 9.80 mW at full load (4.56 mW over the whole run); IR 0.38%
40,2026-12-27,947af0e,egt_top_1125,signoff,24.1,0.0,9.0,34,0,6077.4,release 2.0's layout again; whole run with --record; 27 passed and power and ir stopped on the locked SRAM entry of 0 mW (tool rows); with --release FAIL on power and ir alone (28 passed); stand-in: 148.02 mW at full load (96.06 mW over the whole run) and IR 1.12%
40,2026-12-27,947af0e,egt_tile,signoff,87.0,0.0,9.2,0,0,4427.9,release 2.0's layout again; whole run with --record and the power window 4577-7399 ns; SIGNOFF PASS (27 checks); 9.17 mW at full load (4.27 mW over the whole run); IR 0.36%
40,2026-12-27,947af0e,egt_top,signoff,60.1,0.0,9.0,34,0,6077.4,release 2.0's layout again; whole run with --record; SIGNOFF OPEN on the tool rows power and ir (27 passed); stand-in: 139.05 mW at full load (90.47 mW over the whole run) and IR 1.05%
41,2026-12-27,947af0e,egt_top,signoff,60.1,0.0,9.0,34,0,6077.4,release run: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/; every step ran; make exit 2 after 6621 s because egt_top_1125 and egt_top FAIL with --release on power and ir alone (27 passed each; tool rows: the locked SRAM entry of 0 mW is refused); SIGNOFF PASS egt_tile_1125 and egt_tile (27); final DEF GDS and netlist of both levels byte-equal to run 38; stand-in 148.02 mW 1.122% (888) 139.05 mW 1.051% (941); hand-off 41 files and its tests; scan shift 2358 bits 0 wrong; own checks with the window check and spare tests pass; CI from a fresh clone with an empty HOME 14 passed in 1144 s
42,2026-12-27,be15f6d,egt_top,signoff,60.1,0.0,9.0,34,0,6077.4,release 2.0's layout again with the top limits' SRAM entry left out; four runs with --record in the checkout: SIGNOFF PASS egt_tile_1125 egt_tile (27) egt_top_1125 egt_top (29); tops' own power 148.02 mW (888) 139.05 mW (941) and IR 1.122% 1.051% at full load equal to release 2.0.1's copies; whole-run power 96.06 and 90.47 mW
43,2026-12-27,7f466bf,egt_top,signoff,60.1,0.0,9.0,34,0,6077.4,release run: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/; exit 0 after 7795 s; SIGNOFF PASS all four with --release; final DEF GDS and netlist of both levels byte-equal to run 38; hand-off 41 files (no tool rows) and its tests; scan shift 2358 bits 0 wrong; own checks with the window check and spare tests pass
44,2026-12-27,792f57b,egt_tile,signoff,23.4,0.0,10.3,,0,4390.4,lever trials in builds of their own (tile on revision C's top and top on revision C's tile); tile t6 9.237 mW at 888 ps (revision C 9.803): leaves of 40 sinks in 60 um at 48 ps slew aim (411 tree cells) and registers at drive 2 after the tree and in the leakage step with an LVT tier; top t16 28.01 mW own cells (30.72): drive recovery on extracted wires with output-port drivers kept; LVT tree cells and router power recovery not taken
45,2026-12-27,fafba16,egt_top,signoff,62.4,0.0,8.7,15,0,5604.0,revision D in the checkout with --record: SIGNOFF PASS egt_tile_1125 egt_tile (27) egt_top_1125 egt_top (29; goals 10 of 10); block 141.32 mW (888) 132.72 mW (941) at full load; IR top 1.250% 1.179%; flat +23.2 ps hold +8.7 ps skew 67.6 ps latest 388.1 ps; hold cells 4145 and 624; first global route 16 over capacity none in band; route stage 15 one in the lower band
46,2026-12-27,d1b29ee,egt_top,signoff,62.4,0.0,8.7,15,0,5604.0,release run of release 2.1: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/; exit 0 after 4298 s; SIGNOFF PASS all four with --release and each record check; final DEF GDS netlist database and parasitics of both levels byte-equal to run 45; block 141.32 mW (888) 132.72 mW (941) at full load; hand-off of revision D 41 files and its tests; scan shift 2358 bits 0 wrong; own checks with the window check and spare tests pass
47,2026-12-27,7f466bf,egt_top,signoff,60.1,0.0,9.0,34,0,6077.4,release 2.0.2 built again after release 2.1: make signoff SIGNOFF_OPTIONS=--release from a fresh clone of 7f466bf with an empty build/ and no lock folder beside it; exit 0 after 3926 s; SIGNOFF PASS all four with --release and each record check; 138 databases layouts netlists parasitics views and stage hashes of both levels byte-equal to run 43; sign-off figures equal to run 43; hand-off of revision C and its tests; scan shift; own checks and spare tests pass
48,2026-12-28,3ee04ad,egt_top,signoff-timing,62.4,0.0,8.7,15,0,5604.0,the shift constraints of 3ee04ad (scan_en free) on release 2.1's layouts built from e57c6bd; signoff run --only timing at all four: every timing check passed; worst setup from scan_en +2853.3 ps top (into g_tile[6]) and +3833.2 ps tile at SS; flat +2874.5 ps setup and +53.8 ps hold from scan_en; exceptions 17 and 4 (were 18 and 5); timed endpoints 102810 and 59294; the flat check failed on release 2.1's shift constraints (no path from scan_en)
49,2026-12-28,e71fc74,egt_top,signoff,62.4,0.0,8.7,15,0,5604.0,release 2.1.1 in the checkout with --record: SIGNOFF PASS egt_tile_1125 egt_tile (27) egt_top_1125 egt_top (29); layouts byte-equal to run 48's build of release 2.1's inputs; power 141.32 and 132.72 mW and IR 1.250% 1.179% as release 2.1; hand-off release 2.1.1 of revision D (41 files) and its tests; scan shift 0 wrong; own checks as release 2.1 plus flat scan_en +2874.5 ps setup +53.8 ps hold; spare tests pass
50,2026-12-28,715fb0b,egt_top,signoff,62.4,0.0,8.7,15,0,5604.0,"release run of release 2.1.1: make signoff SIGNOFF_OPTIONS=--release from a fresh clone with an empty build/; exit 0 after 6339 s; SIGNOFF PASS all four with --release and each record check; layouts byte-equal to runs 48 and 49; hand-off release 2.1.1 of revision D (41 files, commit 715fb0b, clean) and its tests; scan shift, own checks (equal to run 49) and spare tests pass"
