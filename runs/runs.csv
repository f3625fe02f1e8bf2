run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-22,4548bd4,rfe_slice,place,26.2,0,-11.5,,,10646,first placement; slow corner with ideal clocks; hold before the tree
001,2026-12-22,4548bd4,rfe_expander,place,31.0,0,-9.7,,,8212,first placement; slow corner with ideal clocks; hold before the tree
001,2026-12-22,4548bd4,rfe_top,place,-390.5,-1420.0,-11.6,,,71762,16 spine chains of 535 to 542 flops; clk_score chains' scan ports timed on clk_core
002,2026-12-22,40942a5,rfe_slice,place,27.6,0,-10.0,,,10646,floorplan check passed; 32 chains of at most 183 flops
002,2026-12-22,40942a5,rfe_expander,place,25.7,0,-10.1,,,8212,floorplan check passed; 16 chains of at most 257 flops
002,2026-12-22,40942a5,rfe_top,place,43.9,0,-10.7,,,71762,24 spine chains of at most 361 flops; clk_score chains on clk_score
