run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001-stub-floorplan,3_place,,,,,,357059,stand-in netlist; timing not judged
002-first-placement,3_place,-11.168,-12678.8,-0.583,,,1227055,no setup repair
003-placement-repair,3_place,-2.116,-1487.9,-0.568,,,1265894,setup repair after detailed placement
004-gain-buffering,3_place,-0.034,-0.068,-0.670,,,1372677,gain buffering before stock repair; RTL grew
005-resized-core,3_place,-0.714,-3.929,-0.668,,,1387370,core 2715.84 x 1697.22; 220 spare clusters
006-final-placement,3_place,-1.046,-1.275,-0.646,,,1476862,core 2774.40 x 1735.02; 230 spare clusters; hold with ideal clocks
007-ci-clean-clone,3_place,-0.512,-1.515,-0.645,,,1483805,clean clone of 7c61b74; CI passed in 28 min
008-channel-mouths,5_1_grt,-0.561,-2.994,0.034,0,,1691984,coordinate macros under outer banks; colour rows with even gaps; tree rules dropped; timing at the clock tree
009-rebuffer-chains,3_place,-1.033,-9.113,-0.649,,,,clean clone of e0ba850; 93 chained rebuffer cells; -0.251 ns once removed
010-first-route,5_2_route,-1.351,-92.28,-0.780,0,19033,1716750,detailed route stopped in pass 3; timing from global route without repair; Metal2 shorts
011-placed-timing-met,3_place,-0.201,-1.257,-0.649,,,,clean clone of 5064f35; chained rebuffer cells removed
012-first-gds,6_final,-4.550,-359,-0.306,0,0,1704012,first GDS and whole sign-off; no repair after routing; router and antenna clean
013-clean-checkout,6_final,-1.953,-79.4,-0.080,0,0,1703068,clean clone of 80ed30e; repair on global routes; whole sign-off
014-global-route-stop,4_cts,-1.181,-34.6,0.050,,,,clean clone of d9969c6 to 3b6de74; RTL names kept; SRAM clock pins on the register tree; stopped in global routing (GRT-0232)
015-copied-gates,4_cts,-1.103,-17.6,0.050,,,,run 014 clone at 8c99255; clock gates copied by area; stopped in global routing (GRT-0232)
016-branch-chains,6_final,-3.020,-60.8,-0.105,0,0,1702981,clean clone of d7c643b updated to b531864; scan chains by clock branch; whole sign-off
016-route-eco,6_final,-4.345,-37.8,-0.027,,0,,repair round on run 016's routed database; not taken: nets of resized cells rerouted round crowded regions
016-route-eco-4,6_final,-1.285,-10.5,-0.026,,0,,repair round with input guides for nets that detour; round's own figures on sign-off's extraction
017-slab-clock,5_1_grt,,,,,,,clean clone of 0e52ec7; clock gates by slab between macro rows; stopped by hand in global routing for run 018 (trials in 017-clock-trials)
018-timing-driven,6_final,0.168,0.0,-0.028,0,0,1738168,clean clone of 86e2610; timing-driven placement; calibrated layer values; sign-off run again after an out-of-memory stop
019-trim-and-eco,6_final,,,,0,0,1795244,clean clone of 72c0556 updated to 0c416c9; trim of early leaves; one repair round; setup and hold met in sign-off (slack figures lost with the build); range ECO failed its antenna check
020-release,6_final,0.000,0.0,0.000,0,0,,clean clone of 23e7600; A stages repeat run 019; one repair round leaves nothing; stopped by the session end during sign-off and the B ECOs
021-release,6_final,0.258,0.0,0.012,0,0,1795244,clean clone of 78cc743 updated to f6b09d6; A repeats run 019; SIGNOFF PASS for A and B; B by two metal ECOs with one antenna pass; XOR empty; views of both; clock tree open
022-designed-tree,4_cts,0.067,0.0,,,,,trials of the designed clk tree on run 021's placement; clock stage reads clk at 2.008 to 2.292 ns on a global route with 10 delay cells
023-release,6_final,0.310,0.0,0.022,0,0,1639138,clean clone of 963a66d updated to f1bc85b before the repair rounds; designed clk tree; two rounds delay 315 early leaves; clk 1.770 to 2.050 ns and 0.279 ns; SIGNOFF PASS for A; B's drc and both release runs not finished when recorded; finished later on the kept build: SIGNOFF PASS with --release on A and B
024-release,6_final,0.310,0.0,0.022,0,0,1639138,clean clone of 0425e42; every database equal to run 023's; signoff: PASS 9 of 9 steps in 4 h 10 min; SIGNOFF PASS for A and B; --release SIGNOFF PASS on A and B
025-power-breakdown,6_final,0.310,0.0,0.022,0,0,1639138,no build; run 024's sign-off outputs of A and B broken down by class and unit and macro access; 148.4 mW: flops 51.6; macros 46.1; clk tree buffers 25.9
026-power-trial,6_final,-2.855,-635.1,-0.109,0,0,1636719,development build of ba51e16 with the power changes; one repair round; power 119.5 mW before it and 122.5 after; setup and hold misses from the mclk FIFO flops named after their port (fixed in d60a155); mclk gates drive 16 flops with 552 ps of slew and 0.357 ns of spread (open)
027-release-attempt,6_final,0.311,0.0,-0.004,0,0,1653620,"clean clone of d082f53 (mclk tree of designed units); stopped in repair round 3 without a verdict; base_eco1: 123.1 mW; electrical and clocks pass; hold -0.004 ns at one SRAM data pin left inside the repair margin; one more round with c308c6b on base_eco2: slack 39 of 39, hold +0.005"
028-release,6_final,0.311,0.0,0.004,0,0,1653730,clean clone of ee202f7 on 14 threads; two repair rounds leave nothing to repair; A sign-off passing every check ended by 09:15 (drc still running); 123.1 mW summed from instances; B sign-off and both release runs not ended when recorded; clk leaf spread traced to north quadrants and gated leaves
029-fill-boundary,6_final,0.000,0.0,-0.011,0,0,,clean clone of 60930e8 (fill boundary retimed clears) on 8 threads; 201 trim cells; sign-off extraction of base: setup met and hold -0.011 ns on 2 endpoints; repair round 1 (371 cells) crashed once (fixed in 0b39739); stopped at 01:30 in round 1 evaluation; probe sign-off of base: all ended checks pass but slack (hold) and antenna (1 net); 118.4 mW before repair
030-fill-boundary-signoff,6_final,0.340,0.0,0.018,0,0,1649020,clean clone of 989f1f4 on a copy of run 029's build (stamps matched up to 6_final); two repair rounds leave nothing to repair; antenna net of run 029 mended by round 1; A SIGNOFF PASS 29 checks with 119.5 mW; B range ECO stopped on an antenna net (make signoff FAIL 6 of 11 steps); with 3485bd7 B steps rerun by hand: ECOs 1 and 12 spare cells; XOR empty; B sign-off passed every check but drc (not ended at landing)
031-clean-checkout-signoff,6_final,0.340,0.0,0.018,0,0,1649020,clean clone of fdbc3b2 on a copy of run 030's build (stamps matched through the repair rounds and fill); make signoff FAIL 1 of 11 steps: A SIGNOFF PASS 29 checks as run 030; B layout equal to run 030's byte for byte; B sign-off passed every check but rtl (drc 3 of 3 included); rtl failed at 7186 s after a second read of the RTL and passed alone on the same files (7 of 7; 400 s); a B-only sign-off beside it was ended by lack of memory
032-clean-checkout-signoff,6_final,0.340,0.0,0.018,0,0,1649020,clean clone of cd1904e on a copy of run 031's build (stamps matched through the repair rounds and fill); make signoff PASS 11 of 11 steps in 3 h 34 min; A SIGNOFF PASS 29 checks as runs 030 and 031; B layout equal to run 031's byte for byte (1 and 12 spare cells; XOR 0 of 12 layers); B SIGNOFF PASS 30 checks with rtl 7 of 7 and drc 3 of 3; 119.5 mW on both
