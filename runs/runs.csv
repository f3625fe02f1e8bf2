run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-22,4548bd4,rfe_slice,place,26.2,0,-11.5,,,10646,first placement; slow corner with ideal clocks; hold before the tree
001,2026-12-22,4548bd4,rfe_expander,place,31.0,0,-9.7,,,8212,first placement; slow corner with ideal clocks; hold before the tree
001,2026-12-22,4548bd4,rfe_top,place,-390.5,-1420.0,-11.6,,,71762,16 spine chains of 535 to 542 flops; clk_score chains' scan ports timed on clk_core
002,2026-12-22,40942a5,rfe_slice,place,27.6,0,-10.0,,,10646,floorplan check passed; 32 chains of at most 183 flops
002,2026-12-22,40942a5,rfe_expander,place,25.7,0,-10.1,,,8212,floorplan check passed; 16 chains of at most 257 flops
002,2026-12-22,40942a5,rfe_top,place,43.9,0,-10.7,,,71762,24 spine chains of at most 361 flops; clk_score chains on clk_score
003,2026-12-22,2deef16,rfe_slice,cts,15.6,0,-11.8,,,10646,SRAM clocks by their own buffer two levels up; 1832 hold buffers (4229 on the leaf)
003,2026-12-22,2deef16,rfe_expander,cts,4.7,0,3.2,,,8212,SRAM clock measured from its pin; 1282 hold buffers
004,2026-12-22,2deef16,rfe_slice,route,-11.2,-11.2,2.6,0,0,10646,west banks off M3 and M5 tracks and pins off M5 straps; 648 router violations to 0
005,2026-12-22,9f7fe94,rfe_slice,finish,-4.8,-4.8,0.7,0,0,10646,extracted SS setup and FF hold; signoff timing fails rst_core_n by 3.8 ps and 11 unbuffered ports
005,2026-12-22,9f7fe94,rfe_expander,finish,11.7,0,6.1,0,0,8212,extracted; signoff timing passes (setup 11.1 ps hold 7.4 ps)
006,2026-12-22,9f7fe94,rfe_top,route,2.1,0,9.2,0,8449,71762,6955 buffers from repair on global routes; M5 and M6 shorts against the abstracts and straps
007,2026-12-22,faac5a8,rfe_slice,finish,4.4,0,2.2,0,0,10646,port buffers; 57 early ungated leaves behind an RVT buffer; LVT hold buffers; signoff timing: electrical passes; rst_core_n hold at FF -3.3 ps with setup +5.0 ps
007,2026-12-22,faac5a8,rfe_expander,finish,23.7,0,3.5,0,0,8212,port buffers; no early leaf; signoff timing passes (setup 23.8 ps hold 3.6 ps)
008,2026-12-22,930f8e6,rfe_top,route,-3.5,-3.7,8.6,0,0,71762,global route after repair; cures off (2 repair buffers); abstract pin slots; strap band; pins off straps; shift setup +33.2 ps
008,2026-12-22,930f8e6,rfe_top,finish,16.6,0,8.2,0,0,71762,extracted; 32531 cells; GDS merged with both partitions
009,2026-12-22,00ce8b1,rfe_top,signoff,19.5,0,8.3,0,0,71762,signoff timing: slack passes in every mode and corner; 9 slew violations on test_mode's inverter net at SS
010,2026-12-22,4c5111a,rfe_expander,signoff,23.8,0,3.6,0,0,8212,"whole sign-off: SIGNOFF PASS after allowing test_mode unread, describing rst_core_async_n and switching assertions on after the first reset"
011,2026-12-22,4c5111a,rfe_slice,signoff,5.0,0,-3.3,0,0,10646,"whole sign-off: layout, netlist and function checks pass; slack and mutants open as pending; floorplan fault overwritten by a rebuild in the copy (fixed)"
012,2026-12-23,acf7f2a,rfe_top,signoff,15.5,0,8.3,0,0,71762,"first whole sign-off: slack clocks gatesim mutants drc lvs pass; crossings (listed since), ir 1.37% against 1.0%, levels and record fail"
013,2026-12-23,a815c69,rfe_slice,signoff,6.3,0,8.0,0,0,10646,signoff timing: reset pin minimum input delay 20 ps; hold -3.3 ps to +8.0 ps
014,2026-12-23,9fc6ec6,rfe_slice,finish,8.4,0,7.3,0,0,10646,repair with the test ports free; scan ports at 60%
014,2026-12-23,9fc6ec6,rfe_expander,finish,13.8,0,6.5,0,0,8212,repair with the test ports free; scan ports at 60%
014,2026-12-23,9fc6ec6,rfe_top,signoff,59.5,0,7.8,0,0,71762,M7 pairs every 5.4 um and FIFO channels on the M5 straps: IR 0.58% VDD 0.61% VSS; test_mode inverter slew repaired
015,2026-12-23,06fbf15,rfe_top,flat,8.4,0,6.5,0,0,71762,flat timing all levels; func SS setup and FF hold; clk_core spread 78.2 ps; ECO budgets met
016,2026-12-23,9fc6ec6,rfe_expander,signoff,12.8,0,6.3,0,0,8212,whole sign-off: SIGNOFF PASS
016,2026-12-23,d265915,rfe_slice,signoff,10.1,0,5.4,0,0,10646,whole sign-off: SIGNOFF PASS; mutants 26 of 30
016,2026-12-23,308f6c5,rfe_top,signoff,59.5,0,7.8,0,0,71762,whole sign-off: SIGNOFF PASS; IR 0.76% VDD 0.77% VSS; levels pass
017,2026-12-23,7a9f9b0,rfe_slice,signoff,10.1,0,5.4,0,0,10646,release run from a clean checkout: SIGNOFF PASS; figures equal to run 016
017,2026-12-23,7a9f9b0,rfe_expander,signoff,12.8,0,6.3,0,0,8212,release run from a clean checkout: SIGNOFF PASS
017,2026-12-23,7a9f9b0,rfe_top,signoff,59.5,0,7.8,0,0,71762,release run from a clean checkout: SIGNOFF PASS; own checks pass; 51 min in all
018,2026-12-23,1408108,rfe_slice,signoff,10.1,0,5.4,0,0,10646,release run at the final base commit: SIGNOFF PASS; faults 3 of 3
018,2026-12-23,1408108,rfe_expander,signoff,12.8,0,6.3,0,0,8212,release run at the final base commit: SIGNOFF PASS; faults 1 of 1
018,2026-12-23,1408108,rfe_top,signoff,59.5,0,7.8,0,0,71762,release run at the final base commit: SIGNOFF PASS; faults 6 of 6; own checks pass
019,2026-12-23,4afb319,rfe_top_eco,signoff,43.3,0,7.9,0,0,71762,interface ECO revision: SIGNOFF PASS; 260 feature pins to the north edge; 0 cells added or moved; 59 port buffers to SLVT
020,2026-12-23,bd18b02,rfe_slice,signoff,10.1,0,5.4,0,0,10646,release run of both revisions: SIGNOFF PASS
020,2026-12-23,bd18b02,rfe_expander,signoff,12.8,0,6.3,0,0,8212,release run of both revisions: SIGNOFF PASS
020,2026-12-23,bd18b02,rfe_top,signoff,59.5,0,7.8,0,0,71762,release run of both revisions: SIGNOFF PASS; faults 6 of 6
020,2026-12-23,bd18b02,rfe_top_eco,signoff,43.3,0,7.9,0,0,71762,release run of both revisions: SIGNOFF PASS; feature outputs +104.5 ps flat at 50%; own checks pass
021,2026-12-23,ba4a89c,rfe_slice,timing,5.1,0,9.7,,,10646,hold margin 10 ps in ps units (was 0.01 ps); sign-off timing group; before +10.1/+5.4
021,2026-12-23,ba4a89c,rfe_expander,timing,1.4,0,10.2,,,8212,hold margin 10 ps; sign-off timing group; before +12.8/+6.3
021,2026-12-23,ba4a89c,rfe_top,timing,23.4,0,13.6,,,,hold margin 10 ps; sign-off timing group; worst setup in shift mode
021,2026-12-23,ba4a89c,rfe_top_eco,timing,23.4,0,13.6,,,,hold margin 10 ps; sign-off timing group; hit_data at 52% +36.7 ps
023,2026-12-23,f675384,all levels,ci,,,,,,,CI with steps side by side: 30 of 30 passed in 924 s (15.4 min from a fresh clone)
022,2026-12-23,99088b5,rfe_slice,signoff,5.1,0,9.7,0,0,10646,closure on the locked outline: SIGNOFF PASS with die-area goal; hold margin 10 ps; bank faults 3 of 3
022,2026-12-23,99088b5,rfe_expander,signoff,1.4,0,10.2,0,0,8212,closure on the locked outline: SIGNOFF PASS with die-area goal
022,2026-12-23,99088b5,rfe_top,signoff,23.4,0,13.6,0,0,71762,closure on the locked outline: SIGNOFF PASS with die-area goal; faults 6 of 6
022,2026-12-23,99088b5,rfe_top_eco,signoff,23.4,0,13.6,0,0,71762,closure: SIGNOFF PASS; [frozen] 0 changes; 0 cells added or moved; features +95.3 ps flat at 50%
024,2026-12-23,1cae452,rfe_slice,signoff,5.1,0,9.7,0,0,10646,release 1.0: SIGNOFF PASS with release bars; record equal to run 022; faults 6 of 6
024,2026-12-23,1cae452,rfe_expander,signoff,1.4,0,10.2,0,0,8212,release 1.0: SIGNOFF PASS with release bars; record equal to run 022
024,2026-12-23,1cae452,rfe_top,signoff,23.4,0,13.6,0,0,71762,release 1.0: SIGNOFF PASS with release bars; faults 6 of 6
024,2026-12-23,1cae452,rfe_top_eco,signoff,23.4,0,13.6,0,0,71762,release 1.0: SIGNOFF PASS; [frozen] 0 changes; 0 cells added or moved; features +95.3 ps flat
024,2026-12-23,1cae452,all levels,ci,,,,,,,CI beside the release run: 31 of 31 passed in 1462 s; hand-off checksums of both revisions equal to the release run's
024,2026-12-23,6d00003,all levels,ci,,,,,,,CI alone after the release notes: 31 of 31 passed in 1376 s (23 min); hand-off checksums equal to the release run's
025,2026-12-23,1cae452,rfe_slice,signoff,5.1,0,9.7,0,0,10646,release 1.0 rebuilt as reference: 29 passed; lock fails on today's power goal; 56.42 mW
025,2026-12-23,1cae452,rfe_expander,power,,,,,,8212,release 1.0 rebuilt as reference: power only; 20.81 mW
025,2026-12-23,1cae452,rfe_top,power,,,,,,71762,release 1.0 rebuilt as reference: power only; own cells 51.44 mW; block 297.9 mW; hand-off lists in doc/checksums
026,2026-12-23,acd395e,rfe_slice,timing,9.2,0,11.8,0,0,10646,SRAM port gates; sign-off timing group; power 36.79 mW (was 56.42)
026,2026-12-23,acd395e,rfe_expander,timing,8.0,0,7.7,0,0,8212,table port gates and register gates; sign-off timing group; power 18.16 mW
026,2026-12-23,acd395e,rfe_top,timing,69.7,0,12.4,0,0,71762,FIFO port gates and spine register gates; shift setup repair at the top; own cells 29.48 mW; block 194.8 mW
026,2026-12-23,57e7ce9,rfe_top,finish,60.6,0,13.6,0,0,71762,"expander and prefetch register gates out; drop-in: clk_score insertion +20.5 to +23.5 ps and feature ports +20.3 ps at SS, listed"
027,2026-12-24,57e7ce9,rfe_slice,signoff,9.2,0,11.8,0,0,10646,whole sign-off from a fresh clone: 28 passed; faults 6 of 8 (no scan model of ICGx8DC; no area measure in a clean build); 36.79 mW
027,2026-12-24,d5f2c36,all levels,ci,,,,,,,CI: 31 of 32 in 1170 s; timing-rfe_expander -1.3 ps on rst_core_n to reset_n (listed)
027,2026-12-24,d5f2c36,rfe_expander,timing,-1.3,-1.3,10.6,0,0,8212,CI timing group; power 18.72 mW
027,2026-12-24,d5f2c36,rfe_top,timing,84.9,0,12.2,0,0,71762,CI timing group; own cells 30.34 mW; block 196.2 mW against 230; drop-in clk_score +20.3 to +24.7 ps (listed)
027,2026-12-24,d5f2c36,rfe_top_eco,timing,39.8,0,12.2,0,0,71762,CI timing group; ECO budgets +44.1/+80.1/+94.3 ps flat
027,2026-12-24,1ff90b1,all levels,ci,,,,,,,CI with the expander's miss listed: 32 of 32 passed in 1149 s
028,2026-12-24,dfcfe05,rfe_expander,timing,5.9,0,10.0,0,0,8212,threshold swap of one RVT hold buffer on rst_core_n to reset_n; timing group
028,2026-12-24,dfcfe05,rfe_top,signoff,83.8,0,12.7,0,0,71762,"record run of dfcfe05: 29 passed, gatesim failed from seed3 (hit_ready did not fall with rst_core_n); clk_score rebuilt at 25 sinks a leaf"
028,2026-12-24,dfcfe05,all levels,ci,,,,,,,CI beside the record run (TEST_JOBS=3): 32 of 32 passed in 1742 s
028,2026-12-24,068318f,rfe_slice,signoff,9.2,0,11.8,0,0,10646,record run: SIGNOFF PASS; 36.79 mW
028,2026-12-24,068318f,rfe_expander,signoff,4.2,0,10.7,0,0,8212,record run: SIGNOFF PASS; 18.72 mW; hit_ready held low by the reset's level
028,2026-12-24,068318f,rfe_top,signoff,72.2,0,13.2,0,0,71762,record run: SIGNOFF PASS; block 196.54 mW against 230; flat setup +5.1 hold +11.2
028,2026-12-24,068318f,rfe_top_eco,signoff,45.8,0,13.2,0,0,71762,record run: SIGNOFF PASS; [frozen] 0 changes; 0 cells added or moved; ECO budgets +64.2/+79.8/+202.1 ps flat
028,2026-12-24,068318f,all levels,ci,,,,,,,CI beside the record run (TEST_JOBS=3): 32 of 32 passed in 1748 s
029,2026-12-24,4045221,all levels,release,,,,,,,release 1.1: SIGNOFF PASS at all four with release bars; record equal to run 028; 4961 s; hand-off checksums equal to run 028
030,2026-12-24,7905b86,rfe_slice,signoff,9.2,0,11.8,0,0,10646,record run: SIGNOFF PASS; layout unchanged from run 028
030,2026-12-24,7905b86,rfe_expander,signoff,6.1,0,7.8,0,0,8212.1,record run: SIGNOFF PASS; hit_ready register as the kit's cell
030,2026-12-24,7905b86,rfe_top,signoff,82.6,0,12.6,0,0,71762,record run: SIGNOFF PASS; block power 196.6 mW; drop-in 0 misses (working tree of the same hand-off)
030,2026-12-24,7905b86,rfe_top_eco,signoff,42.5,0,12.6,0,0,71762,record run: SIGNOFF PASS; [frozen] 0 changes; 0 cells added or moved; 82 resized; ECO budgets +54.8/+60.9/+191.9 ps flat
030,2026-12-24,7905b86,all levels,ci,,,,,,,CI beside the record run (TEST_JOBS=3): 32 of 32 passed in 1805 s
031,2026-12-24,fe7c570,rfe_slice,signoff,9.2,0,11.8,0,0,10646,release run of release 1.1: SIGNOFF PASS; record check equal to run 030
031,2026-12-24,fe7c570,rfe_expander,signoff,6.1,0,7.8,0,0,8212.1,release run of release 1.1: SIGNOFF PASS; record check equal to run 030
031,2026-12-24,fe7c570,rfe_top,signoff,82.6,0,12.6,0,0,71762,release run of release 1.1: SIGNOFF PASS; block power 196.6 mW; drop-in 0 misses on this build
031,2026-12-24,fe7c570,rfe_top_eco,signoff,42.5,0,12.6,0,0,71762,release run of release 1.1: SIGNOFF PASS; [frozen] 0 changes; 0 cells added or moved; 82 resized; hand-off checksums equal to run 030's
031,2026-12-24,fe7c570,all levels,release,,,,,,,release 1.1: SIGNOFF PASS at all four with release bars; record equal to run 030; 5945 s; hand-off checksums equal to run 030
031,2026-12-24,d5f0486,all levels,ci,,,,,,,CI after the release run on a fresh clone (default 5 steps at a time): 32 of 32 passed in 1197 s
032,2026-12-24,ae80480,rfe_slice,final,7.4,0,12.1,,0,,spares after the tree: 31 groups 527 cells 1.60%; farthest cell 19.9 um; flow figures
032,2026-12-24,ae80480,rfe_expander,final,5.3,0,10.0,,0,,spares after the tree: 19 groups 323 cells 1.81%; farthest cell 19.1 um; sign-off timing group +7.2/+6.9 ps
032,2026-12-24,ae80480,rfe_top,final,42.0,0,13.7,,0,,spares after the tree: top clk_core max tree path 430.8 ps (+23.3 against release 1.1): drop-in 2 misses a revision
032,2026-12-24,0c6a2ff,rfe_top,final,44.8,0,13.6,,0,,clk_core port gates on copies of their tree buffers: 39 groups 663 cells 2.17%; clk_core max tree path 409.2 ps; drop-in 0 misses against releases 1.1 and 1.0
033,2026-12-24,a87b682,rfe_expander_padding,final,5.3,0,10.0,,0,,padding change in metal: 2 spare gates; 6 nets rerouted on M2 to M4; [frozen] 10 of 10; equivalent; timing group +7.2/+6.9 ps
034,2026-12-24,2e838a8,rfe_slice,signoff,7.9,0,11.8,,0,10646,record run of the release 1.2 candidate: SIGNOFF PASS; 36.77 mW
034,2026-12-24,2e838a8,rfe_expander,signoff,7.2,0,6.9,,0,8212,record run: SIGNOFF PASS; 18.73 mW
034,2026-12-24,2e838a8,rfe_top,signoff,71.3,0,13.4,,0,71762,record run: SIGNOFF PASS; block 196.24 mW; IR 0.72%
034,2026-12-24,2e838a8,rfe_top_eco,signoff,35.7,0,13.4,,0,71762,record run: SIGNOFF PASS; [frozen] 0 changes; 0 cells added or moved; 73 resized; 267 nets rerouted
034,2026-12-24,2e838a8,rfe_expander_padding,signoff,7.2,0,6.9,,0,8212,record run: SIGNOFF PASS; [frozen] 10 of 10; 6 nets rerouted
034,2026-12-24,2e838a8,rfe_top_padding,signoff,71.3,0,13.4,,0,71762,record run: SIGNOFF FAIL on frozen only (tool refuses an unchanged layout); now listed open with make padding-top-unchanged in its place
034,2026-12-25,7d1111d,rfe_top_eco_padding,signoff,35.7,0,13.4,,0,71762,record run's build after make signoff stopped: SIGNOFF OPEN (frozen listed with a tool: reason); every project check after it passed
035,2026-12-25,049a222,rfe_slice,signoff,7.9,0,11.8,0,0,10646,release run of release 1.2: SIGNOFF PASS; record check equal to run 034
035,2026-12-25,049a222,rfe_expander,signoff,7.2,0,6.9,0,0,8212.1,release run of release 1.2: SIGNOFF PASS; record check equal to run 034
035,2026-12-25,049a222,rfe_top,signoff,71.3,0,13.4,0,0,71762,release run of release 1.2: SIGNOFF PASS; block power 196.24 mW; drop-in 0 misses against releases 1.1 and 1.0
035,2026-12-25,049a222,rfe_top_eco,signoff,35.7,0,13.4,0,0,71762,release run of release 1.2: SIGNOFF PASS; [frozen] 0 changes; 0 cells added or moved; 73 resized
035,2026-12-25,049a222,rfe_expander_padding,signoff,7.2,0,6.9,0,0,8212.1,release run of release 1.2: SIGNOFF PASS; [frozen] 10 of 10; 6 nets rerouted
035,2026-12-25,049a222,rfe_top_padding,signoff,71.3,0,13.4,0,0,71762,release run of release 1.2: SIGNOFF FAIL on frozen alone (tool: refuses an unchanged layout; open in signoff/pending); make padding-top-unchanged 0 misses
035,2026-12-25,049a222,rfe_top_eco_padding,signoff,35.7,0,13.4,0,0,71762,release run of release 1.2: SIGNOFF FAIL on frozen alone (tool); make padding-top-unchanged 0 misses
035,2026-12-25,049a222,all levels,release,,,,,,,release 1.2: SIGNOFF PASS at five of seven with release bars and the two padding tops' frozen tool rows failed; record equal to run 034; 10293 s; hand-off checksums equal to run 034
035,2026-12-25,e5ff1b3,all levels,ci,,,,,,,CI before the release run on a fresh clone (default 5 steps at a time): 45 of 45 passed in 1865 s
035,2026-12-25,2fbdcf6,all levels,ci,,,,,,,CI after the release run on a fresh clone with the credit check in the bank checks: 45 of 45 passed in 1552 s
036,2026-12-25,2a60ef5,rfe_slice,signoff,7.9,0,11.8,0,0,10646,record run of the release 1.3 candidate: SIGNOFF PASS; figures and hand-off files equal to release 1.2's
036,2026-12-25,2a60ef5,rfe_expander,signoff,7.2,0,6.9,0,0,8212,record run of the release 1.3 candidate: SIGNOFF PASS; figures and hand-off files equal to release 1.2's
036,2026-12-25,2a60ef5,rfe_top,signoff,89.9,0,12.3,0,0,71762,record run of the release 1.3 candidate: SIGNOFF PASS; top laid out again with the 21-entry order queue and the FIFO's later place release; block 196.45 mW; IR 0.51%
036,2026-12-25,2a60ef5,rfe_top_eco,signoff,35.7,0,12.3,0,0,71762,record run of the release 1.3 candidate: SIGNOFF PASS; 0 cells added or moved; 65 resized; 270 nets rerouted
036,2026-12-25,2a60ef5,rfe_expander_padding,signoff,7.2,0,6.9,0,0,8212,record run of the release 1.3 candidate: SIGNOFF PASS; 6 nets rerouted
036,2026-12-25,2a60ef5,rfe_top_padding,signoff,89.9,0,12.3,0,0,71762,record run of the release 1.3 candidate: SIGNOFF OPEN on frozen alone (tool row); make padding-top-unchanged 0 misses
036,2026-12-25,2a60ef5,rfe_top_eco_padding,signoff,35.7,0,12.3,0,0,71762,record run of the release 1.3 candidate: SIGNOFF OPEN on frozen alone (tool row); make padding-top-unchanged 0 misses
036,2026-12-25,2a60ef5,all levels,record,,,,,,,record run of the release 1.3 candidate: every own check passed; drop-in 0 misses in both revisions against releases 1.2 1.1 and 1.0; sign-off refuses --release with --record
036,2026-12-25,d34970c,all levels,ci,,,,,,,CI on a fresh clone at low priority beside the record run: 45 of 45 passed in 2566 s
037,2026-12-25,2a60ef5,rfe_top,signoff,89.9,0,12.3,0,0,71762,release bars on record run 036's build with its figures committed: SIGNOFF PASS; record 16 of 16 equal to run 036
037,2026-12-25,2a60ef5,rfe_top_eco,signoff,35.7,0,12.3,0,0,71762,release bars on record run 036's build with its figures committed: SIGNOFF PASS; record equal to run 036; [frozen] held
037,2026-12-25,4555fea,all levels,release,,,,,,,release run of the release 1.3 candidate from a fresh clone started and stopped during rfe_slice's sign-off: no verdict
037,2026-12-25,4e51747,all levels,bank-checks,,,,,,,working tree: 14 of 14 runs pass; the order queue fill check sees the queue full three times in the status commit case and fails the plain protocol run
037,2026-12-25,8140413,all levels,ci,,,,,,,CI on a fresh clone with an empty HOME and a bare environment: 45 of 45 passed in 1560 s
