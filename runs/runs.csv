run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
001,2026-12-23,ls_quad,synthesis,54,0,,,,13936,9cb68fa,"9,630 cells with 8 SRAMs, 4,697 flops; estimate 19,000"
001,2026-12-23,ls_sched,synthesis,4,0,,,,2202,9cb68fa,"14,192 cells, 4,111 flops; estimate 21,500"
001,2026-12-23,ukiah_ls,synthesis,9,0,,,,561,9cb68fa,"3,742 cells, 1,066 flops, partitions as black boxes; estimate 9,000"
002,2026-12-23,ls_quad,placement,46.6,0,,,,,d223e60,"196.344 x 147.96 um die, 51.9% utilization, 12 chains of 391-392"
002,2026-12-23,ls_sched,placement,62.2,0,,,,,d223e60,"20.52 x 294.84 um die, 49.4% utilization, 12 chains of 342-343"
002,2026-12-23,ukiah_ls,placement,99.7,0,,,,,d223e60,"441.504 x 340.470 um die (1.297), partitions from placed abstracts; -229.5 ps with scan_en timed at 1.25 ns"
003,2026-12-23,ls_quad,route,163,0,13.8,0,0,2760,3588e8b,"stages 7-10 uncommitted; first route 31 SRAM-to-SRAM markers, gaps 0.54/0.48 um; 1,062 tracks over derated capacity, none short; SRAM lead 41 ps SS"
003,2026-12-23,ls_quad,signoff slice,179,0,13.2,,,2760,3588e8b,"slack, electrical, clocks pass; latency 222 ps, skew 31 ps, port skew 13 ps"
004,2026-12-23,ls_sched,route,31,0,10.8,0,0,3070,3588e8b,"post-route hold repair +3.0 to +10.8 ps; 1,710 tracks over derated capacity; sign-off slice +61/+9.6 ps"
004,2026-12-23,ukiah_ls,route,47,0,14.7,0,0,1378,3588e8b,"5.4 um port buffer column, die 446.904 x 340.470; 3.24 um column left 47-58 markers; sign-off slice +46/+14.4 ps"
005,2026-12-23,ls_quad,signoff,179,0,13.2,0,0,2760,3588e8b,"whole run: every layout check passes; FAIL on stale pending rows and mutants 73.3%; drop 0.50%"
005,2026-12-23,ls_sched,signoff,61,0,9.6,0,0,3070,3588e8b,"whole run: every layout check passes; FAIL on stale pending rows and mutants 83.3%; drop 0.22%"
005,2026-12-23,ukiah_ls,signoff,46,0,14.4,0,0,1378,3588e8b,"whole run: GDS merge misplaced mirrored quadrants (relative LEF paths); after the fix LVS passes, DRC 0 beyond stock in 315 windows; drop 0.62%"
006,2026-12-23,ukiah_ls,own checks,59.5,0,10.8,,,1378,53f54b9,"flat over every routed level with extracted SPEF, layout flow's latest stages in the working tree; timing FAIL on 37 unread AXI4-Lite inputs without parasitics; clk 435.1 ps, skew 70.5 ps; idle 12.19%; drop 1.01%; scan 64 chains"
006,2026-12-23,ls_quad,own checks,,,,,,2760,53f54b9,"utilization FAIL 53.32% against 52 +- 1 (4,501 hold cells, +1.24 points); scan 12 x 391-392; SLVT 0.21%; drop 0.55%"
006,2026-12-23,ls_sched,own checks,,,,,,3070,53f54b9,"utilization FAIL 54.88% against 49 +- 1 (3,064 hold cells, +3.38 points); scan 12 x 352-353; SLVT 0.35%; drop 0.30%"
007,2026-12-23,ls_sched,route,47.6,0,12.0,0,0,3035,efe5c49,"outline 21.222 x 294.840 um (373-site core) for 14,978 cells; 48.70% placed, 52.37% routed; 231 tracks over derated capacity"
007,2026-12-23,ukiah_ls,route,57.2,0,16.0,0,0,1346,efe5c49,"die 447.660 x 344.790 um (1.298), spine 44.55 um, channels 11.99 and 11.98 um; 1,259 rows left 131 markers at the north quadrants' edge"
007,2026-12-23,ls_sched,signoff,76.8,0,9.9,0,0,3035,efe5c49,"whole run OPEN on record alone, every other check passes; latency 204 ps, skew 18 ps; drop 0.22%"
007,2026-12-23,ukiah_ls,signoff,56.3,0,15.5,0,0,1346,efe5c49,"whole run OPEN on levels and record; DRC 0 beyond stock in 315 windows, LVS passes; latency 431 ps, skew 13 ps; drop 0.28%"
008,2026-12-23,ls_sched,signoff,76.8,0,9.9,0,0,3035,378670a,"whole sign-off with --record: PASS"
008,2026-12-23,ls_quad,signoff,179,0,13.2,0,0,2760,378670a,"whole sign-off: OPEN on mutants (22 of 30)"
008,2026-12-23,all,own checks,64.9,0,12.0,,,,378670a,"flat timing, clock tree, scan, x-check, idle 12.41%, SLVT, stated-mix drop pass; routed utilization fails"
008,2026-12-23,ukiah_ls,signoff,56.3,0,15.5,0,0,1346,378670a,"whole sign-off with --record: OPEN on levels alone (the quadrant's mutants)"
009,2026-12-23,ls_quad,signoff,170.7,0,14.1,0,0,2627,ed41e4f,"whole sign-off with --record and --release: PASS; hold cells 3,578 (4,501 before); routed 52.85%"
009,2026-12-23,ls_sched,signoff,75.3,0,18.6,0,0,2905,ed41e4f,"whole sign-off with --record and --release: PASS; hold cells 33 (2,464 before); routed 50.17% against 49% +- 1"
009,2026-12-23,ukiah_ls,signoff,1.8,0,13.8,0,0,1383,ed41e4f,"whole sign-off with --record and --release: PASS (top setup margin 20 ps); hold cells 1,769"
009,2026-12-23,all,own checks,5.4,0,10.2,,,,ed41e4f,"flat timing, scan, x-check, idle 12.62%, SLVT, drop pass; utilization (scheduler) and skew with SRAM pins (129.8 ps) fail"
010,2026-12-23,ls_sched_final,groute,,,,48277,,,8c0d251,"guided placement from the base database: overflow 48,277 (base 2,273); not routed further"
010,2026-12-23,ls_sched_final,finish,51.6,0,13.3,52,0,3349,8c0d251,"placed afresh in the base floorplan: 17,947 synthesized cells (+2,969), routed 57.68%, grant loop +79.7 ps"
011,2026-12-23,ukiah_ls_final,eco,-14.9,,-25.1,0,0,1396,7f54b87,"base top read with the final scheduler's views: 1 setup and 33 hold misses at the scheduler's write inputs"
011,2026-12-23,ukiah_ls_final,eco,20.3,0,14.6,0,0,1396,7f54b87,"ECO with new cells only: 206 added, none resized, moved or removed; 355 nets routed again"
011,2026-12-23,ls_quad,signoff,170.7,0,14.1,0,0,2627,d35529a,"make signoff from a clean checkout: SIGNOFF PASS, layouts identical to run 009"
011,2026-12-23,ls_sched,signoff,75.3,0,18.6,0,0,2905,d35529a,"make signoff from a clean checkout: SIGNOFF PASS; routed 50.17% against 49% +- 1"
011,2026-12-23,ukiah_ls,signoff,1.8,0,13.8,0,0,1383,d35529a,"make signoff from a clean checkout: SIGNOFF PASS"
011,2026-12-23,ls_sched_final,signoff,65.8,0,13.1,0,0,3349,d35529a,"make signoff from a clean checkout: SIGNOFF PASS incl. frozen pins, pin order, outline; routed 57.68%"
011,2026-12-23,ukiah_ls_final,signoff,5.9,0,13.8,0,0,1396,d35529a,"make signoff from a clean checkout: SIGNOFF PASS incl. frozen placement, pins, outline"
011,2026-12-23,all,own checks,5.4,0,10.2,,,,d35529a,"base: scan, x-check, idle 12.62%, flat timing, SLVT, drop pass; utilization (scheduler 50.17%) and skew with SRAM pins (129.8 ps) fail"
011,2026-12-23,all final,own checks,14.9,0,11.6,,,,d35529a,"final: scan, x-check, idle 12.85%, flat timing, SLVT, utilization 57.68%, drop pass; skew with SRAM pins (130.8 ps) fails"
012,2026-12-23,ls_quad,groute,58.3,0,15.2,0,,2612,a5c235f,"SRAM lead set at SS (57.6 ps SS, 25.9 ps FF on global routes), no delay on the register branch, 2,101 delay cells at SRAM inputs; scratch build"
012,2026-12-24,ls_quad,signoff,170.1,0,18.4,0,0,2612,993eb7b,"make signoff from a clean checkout: SIGNOFF PASS; routed 52.80%; read-register hold cells 2,369 -> 0"
012,2026-12-24,ls_sched,signoff,75.3,0,18.6,0,0,2905,993eb7b,"make signoff from a clean checkout: SIGNOFF PASS; layout as run 011; routed 50.17% against 49% +- 1"
012,2026-12-24,ukiah_ls,signoff,2.5,0,13.8,0,0,1338,993eb7b,"make signoff from a clean checkout: SIGNOFF PASS; top rebuilt on the new quadrant views"
012,2026-12-24,ls_sched_final,signoff,65.8,0,13.1,0,0,3349,993eb7b,"make signoff from a clean checkout: SIGNOFF PASS incl. frozen pins, pin order, outline; layout as run 011"
012,2026-12-24,ukiah_ls_final,signoff,2.5,0,13.8,0,0,1352,993eb7b,"make signoff from a clean checkout: SIGNOFF PASS incl. frozen placement, pins, outline; ECO 215 cells added"
012,2026-12-24,all,own checks,5.5,0,10.4,,,,993eb7b,"base: scan, x-check, idle 12.62%, flat timing, skew 79.6 ps with SRAM pins, SLVT, drop 0.65%/1.11% pass; utilization (scheduler 50.17%) fails"
012,2026-12-24,all final,own checks,3.6,0,12.5,,,,993eb7b,"final: every own check passes; skew 79.6 ps, idle 12.85%, drop 0.64%/1.11%, scheduler 57.68%"
012,2026-12-24,all,hand-off SDC,,,,,,,993eb7b,"every hand-off SDC of both revisions read alone; worst setup and hold within 0.6 ps of the sign-off figures"
013,2026-12-24,ukiah_ls_final,signoff slack,-13.1,,14.1,,,,69384ca,"scratch: new views and top repaired with 40 ps in hand; base top +26.5 ps; final top misses on rd0_req_valid into the final scheduler (view setup 321 ps); with 20 ps both tops -0.38 ps"
013,2026-12-24,ukiah_ls_final,signoff slack,26.8,,14.1,,,,11bc22e,"scratch: scheduler request paths repaired against 650 ps of input delay; base top +23.1 ps; final scheduler routed 57.07%"
013,2026-12-24,ls_quad,signoff,184.9,0,18.0,0,0,2592,b0fa2ce,"make signoff from a clean checkout: SIGNOFF PASS; 11 spare groups; routed 52.73%"
013,2026-12-24,ls_sched,signoff,56.3,0,20.3,0,0,2914,b0fa2ce,"make signoff from a clean checkout: SIGNOFF PASS; 13 spare groups; routed 50.32% against 49% +- 1"
013,2026-12-24,ukiah_ls,signoff,23.1,0,14.1,0,0,1366,b0fa2ce,"make signoff from a clean checkout: SIGNOFF PASS; 10 spare groups; views from sign-off's extraction"
013,2026-12-24,ls_sched_final,signoff,59.4,0,13.6,0,0,3313,b0fa2ce,"make signoff from a clean checkout: SIGNOFF PASS incl. frozen pins, pin order, outline; routed 57.07%"
013,2026-12-24,ukiah_ls_final,signoff,26.8,0,14.1,0,0,1387,b0fa2ce,"make signoff from a clean checkout: SIGNOFF PASS incl. frozen placement, pins, outline; ECO 327 cells added"
013,2026-12-24,all,own checks,31.0,0,11.5,,,,b0fa2ce,"base: scan, x-check, idle 12.64%, flat timing, skew 81.5 ps with SRAM pins, SLVT, drop 0.53%/1.00%, spares pass; utilization (scheduler 50.32%) fails"
013,2026-12-24,all final,own checks,31.2,0,13.6,,,,b0fa2ce,"final: every own check passes; skew 98.4 ps, idle 12.85%, drop 0.53%/1.00%, scheduler 57.07%, spares pass"
013,2026-12-24,all,hand-off SDC,,,,,,,b0fa2ce,"make signoff: every figure within 1.6 ps, but the check took the spare flip-flops' tied clocks as gaps: FAIL"
013,2026-12-24,all,hand-off SDC,,,,,,,1b3eadc,"fixed check on a rebuild of 1b3eadc (same layouts and views as run 013): PASS, top within 1.6 ps, partitions exact; CI passed in 6 min 45 s"
014,2026-12-24,ukiah_ls,metal change,39.27,0,14.29,0,0,,fff906f,"write error change on both tops: 12 spares, 52 nets on M1-M4 and V1-V3, others held; flow timing SS setup (scan_en low) and FF hold; frozen, equiv, rtl, bench, mutants PASS; whole sign-off not run"
015,2026-12-24,ukiah_ls,release 1.3,23.1,0,14.1,0,0,,4597464,"make -j2 signoff on a clean checkout (112 min), then --release on all seven configurations; ukiah_ls_eco1 SIGNOFF PASS, frozen 1 cell counted (tie cell gaining its first connection), 52 nets rerouted; chain 60 at 56, parity 0; new paths hold at least +31.0 ps FF"
015,2026-12-24,ukiah_ls_final,release 1.3,26.8,0,14.1,0,0,,4597464,"ukiah_ls_final_eco1 SIGNOFF PASS on the same run; skew 98.4 ps SS as in release 1.2; the five release 1.2 configurations PASS again"
016,2026-12-24,ls_sched,release 1.4,70.4,0,16.1,0,0,2873.4,f6c0e35,"make -j2 signoff on a clean checkout, then --release on all seven configurations; base scheduler routed 49.64% (placed 48.72%): tree slew aim at the libraries' pace (47.7 um2, was 61.4), threshold voltage first and area recovery in setup repair after the tree; final scheduler byte for byte release 1.3's"
016,2026-12-24,ukiah_ls,release 1.4,28.1,0,13.6,0,0,1416.7,f6c0e35,"tops rebuilt on the new scheduler views; write error change applied again by make with edits by query, clean in the fourth round; frozen 1 cell counted, 35 nets routed; skew 71.6 ps base, 86.5 ps final; every own check of the four revisions passes"
017,2026-12-25,ls_quad,gap at 900 MHz,50.0,0,18.0,,,,059e4a9,"sign-off timing group with ls_quad_900 on run 016's layout: no failing endpoint"
017,2026-12-25,ls_sched,gap at 900 MHz,-64.5,-8470,16.1,,,,059e4a9,"run 016's layout: 353 endpoints fail, loop 164 (-64.2), issue outputs 144 (-64.5), compares 38, scan outputs 7"
017,2026-12-25,ls_sched_final,gap at 900 MHz,-75.5,-12096,13.6,,,,059e4a9,"run 016's layout: 396 endpoints fail, compares 103 (-75.5), loop 179 (-72.9), issue outputs 104, scan outputs 10"
017,2026-12-25,ukiah_ls,gap at 900 MHz,-106.8,-1268,13.6,,,,059e4a9,"changed top on run 016's layouts: scan inputs in mission mode 25 (-106.8), port paths 1 (-88.9), spine 2 (-30.2)"
017,2026-12-25,ls_sched,trial at 900 MHz,49.1,0,12.9,0,,,afc8a1c,"laid out at 1.111 ns with scan_en's 800 MHz window in layout: routed 49.75% (50.08% with scan_en at 450 ps); SLVT 10.7%"
017,2026-12-25,ls_sched_final,trial at 900 MHz,51.0,0,12.3,0,,,afc8a1c,"laid out at 1.111 ns: 56.76% routed under the 57% floor with 86 hold cells; hold margin 20 ps: 57.02%"
017,2026-12-25,ls_quad,trial at 900 MHz,21.4,0,14.2,0,,,afc8a1c,"laid out at 1.111 ns, scan inputs repaired against 800 ps, threshold voltage first and area recovery: routed 52.89%"
017,2026-12-25,ukiah_ls,trial at 900 MHz,29.0,0,12.8,0,,,afc8a1c,"both tops +29.0 ps at 900 MHz and +163.9 ps at 800 MHz; first layout -48.5 ps on 4 scan inputs into u_quad3 (quadrant's scan input arc 96.7 ps)"
018,2026-12-25,ls_quad,release 1.5,56.4,0,14.5,0,0,2607.2,1513bd0,"laid out at 900 MHz with the spare groups also along the ports' ways to their first loads: largest spare distance 41.1 um (52.7 in run 017), routed 52.78%; +191.3 ps at 800 MHz; ls_quad and ls_quad_900 SIGNOFF PASS, whole and --release"
018,2026-12-25,ls_sched,release 1.5,49.1,0,12.9,0,0,2880.2,1513bd0,"byte for byte run 017's layout; +184.0 ps at 800 MHz; routed 49.75%; ls_sched and ls_sched_900 SIGNOFF PASS, whole and --release"
018,2026-12-25,ls_sched_final,release 1.5,48.1,0,21.6,0,0,3310.7,1513bd0,"byte for byte run 017's layout; +183.0 ps at 800 MHz; routed 57.02%; ls_sched_final and ls_sched_final_900 SIGNOFF PASS, whole and --release"
018,2026-12-25,ukiah_ls,release 1.5,28.8,0,12.5,0,0,1662.4,1513bd0,"top setup repair also closes the ends within reach (-0.1 ps at 900 MHz without, hand-off read); changed top +28.8 ps at 900 MHz, +163.7 ps at 800 MHz; change clean in the seventh round, 40 nets routed; ukiah_ls, ukiah_ls_eco1 and ukiah_ls_eco1_900 SIGNOFF PASS, whole and --release"
018,2026-12-25,ukiah_ls_final,release 1.5,29.2,0,12.5,0,0,1698.6,1513bd0,"final top ECO 564 cells added, none moved or resized; changed top +29.2 ps at 900 MHz, +164.1 ps at 800 MHz; change clean in the fourth round, 46 nets routed; ukiah_ls_final, ukiah_ls_final_eco1 and ukiah_ls_final_eco1_900 SIGNOFF PASS, whole and --release"
019,2026-12-25,ls_quad,scan_en in shift,56.4,0,14.5,0,0,2607.2,01dbc59,"run 018's layout rebuilt byte for byte; shift mode times scan_en as an input (3,000 / 30 ps): shift setup +5976.3 ps from scan_en, timed endpoints 24,096 to 28,811; +191.3 ps at 800 MHz; ls_quad and ls_quad_900 SIGNOFF PASS, whole and --release"
019,2026-12-25,ls_sched,scan_en in shift,49.1,0,12.9,0,0,2880.2,01dbc59,"run 018's layout rebuilt byte for byte; shift mode times scan_en as an input (3,000 / 0 ps): shift setup +6055.0 ps from scan_en; +184.0 ps at 800 MHz; ls_sched and ls_sched_900 SIGNOFF PASS, whole and --release"
019,2026-12-25,ls_sched_final,scan_en in shift,48.1,0,21.6,0,0,3310.7,01dbc59,"run 018's layout rebuilt byte for byte; shift setup +5980.5 ps from scan_en; +183.0 ps at 800 MHz; ls_sched_final and ls_sched_final_900 SIGNOFF PASS, whole and --release"
019,2026-12-25,ukiah_ls,scan_en in shift,28.8,0,12.5,0,0,1662.4,cec24cb,"run 018's layout rebuilt byte for byte; shift mode times scan_en as an input (2,000 / 0 ps); first top runs failed crossings (reset crossings listed for mission mode only), fixed in 01dbc59; flat scan_en setup +6317.2 ps SS, hold +23.4 ps FF; changed top +28.8 ps at 900 MHz, +163.7 ps at 800 MHz; ukiah_ls, ukiah_ls_eco1 and ukiah_ls_eco1_900 SIGNOFF PASS (800 MHz tops again on cec24cb with their partition runs named, 106.2 mW); ukiah_ls_eco1_900 --release PASS, ukiah_ls_eco1 --release on 01dbc59 failed record only (power 106.2 against 118.0 recorded from the 900 MHz partition runs)"
019,2026-12-25,ukiah_ls_final,scan_en in shift,29.2,0,12.5,0,0,1698.6,cec24cb,"run 018's layout rebuilt byte for byte; flat scan_en setup +6306.4 ps SS, hold +23.4 ps FF; changed top +29.2 ps at 900 MHz, +164.1 ps at 800 MHz; ukiah_ls_final, ukiah_ls_final_eco1 and ukiah_ls_final_eco1_900 SIGNOFF PASS (800 MHz tops again on cec24cb, 106.8 mW); ukiah_ls_final_eco1_900 --release PASS, ukiah_ls_final_eco1 --release on 01dbc59 failed record only (power 107.7 against 118.6)"
