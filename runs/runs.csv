run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
00,2026-12-25,ee4879a,egt_tile,placed,-1.4,-1.4,6.9,,,4269.9,26693 cells; repair_design only; ideal clocks; flow SDC at SS
00,2026-12-25,ee4879a,egt_top,placed,-744.6,-209050.6,3.9,,,5197.9,33767 cells; repair_design only; ideal clocks; flow SDC at SS
01,2026-12-25,ee4879a+,egt_tile,placed,29.0,0.0,16.0,,,4247.2,26427 cells; buffers planned anew; repair_timing -setup; scan_en at shift bound
01,2026-12-25,ee4879a+,egt_top,placed,60.7,0.0,17.4,,,4820.7,27954 cells; as tile; estimates on M4-M7 (53.8 on the kit's mean wire)
