run,rtl,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,record
synth-t4,TAPS 4 first RTL,synthesis (ideal clocks),-217,-6588,,,,11739,taps.rst
synth-t3,TAPS 3 first RTL,synthesis,,,,,,10501,taps.rst
synth-t5,TAPS 5 first RTL,synthesis,,,,,,12953,taps.rst
place-t4,TAPS 4 first RTL,global placement,-2912,,,,,,constraints.rst
place-t3,TAPS 3 RTL before the adder-tree rework,detailed placement,-163.6,-6356.8,,,,10696,placement.rst
cts-t3-stock,TAPS 3 RTL before the adder-tree rework,clock tree (stock),,,-478,,,,clock_tree.rst
place-frozen,frozen RTL,detailed placement,-58.6,-852.9,,,,10696,placement.rst
place-ci,frozen RTL with the flow of commit a368773,detailed placement,-68.7,-428,,,,,placement.rst
cts-frozen,frozen RTL with the flow of commit a368773,clock tree and repair,0.6,0,9.8,,,,clock_tree.rst
grt-frozen,frozen RTL with the flow of commit a368773,global route,-0.35,-0.35,,0,,,clock_tree.rst
route-frozen,frozen RTL with the flow of commit a368773,detailed route and GDS,-8.9,-26,-7.5,0,0,,clock_tree.rst
signoff-route-frozen,frozen RTL with the flow of commit a368773,whole sign-off run,-8.9,-26,-47.4,0,0,11201,signoff.rst
route-r2,frozen RTL with the flow of commit 4b47175,detailed route and final report,0,0,,0,0,11223,signoff.rst
signoff-route-r2,frozen RTL with the flow of commit 4b47175,sign-off timing groups before the ECO,11.75,0,-3.5,0,,,signoff.rst
eco-r2a,frozen RTL with the flow of commit fda9958,ECO and whole sign-off run,-4.1,-6.4,-1.8,0,0,,signoff.rst
eco-r2b,frozen RTL with the flow of commit af421f0,ECO and whole sign-off run,0.1,0,-0.17,0,0,11312,signoff.rst
eco-hold,frozen RTL with the flow of commit bc2688d,hold pass at the fast corner and whole sign-off run (SIGNOFF PASS),0.1,0,6.1,0,0,11312,signoff.rst
clean-1,RTL of commit 9feddc9 with the flow of commit 781aea6,clean-checkout make signoff from an empty build (SIGNOFF FAIL on crossings alone),13.9,0,1.5,0,0,11161,release.rst
signoff-1.0,the database of clean-1 at commit c5cef4f,make signoff with every stage reused (SIGNOFF PASS),13.9,0,1.5,0,0,11161,release.rst
clean-2,RTL of commit 9feddc9 with the flow of commit 1eb08fd,clean-checkout make signoff from an empty build (SIGNOFF PASS),13.9,0,1.5,0,0,11161,release.rst
signoff-1.0.1,the database of clean-2 at commit 95818ba,make signoff with every stage reused (SIGNOFF PASS),13.9,0,1.5,0,0,11161,release.rst
release-1.1,RTL of release 1.0 and the release 1.1 patch at commit 22e8d1a,make -j2 signoff on clean-2's stages (release 1.0 SIGNOFF PASS; ECO stopped in its routed pass),-20.2,-31.4,3.9,0,0,11178,release.rst
release-1.1-finish,the routed first ECO pass of run release-1.1,final report GDS views sign-off and checks by hand (SIGNOFF FAIL: slack electrical record),-20.2,-31.4,3.9,0,0,11178,release.rst
eco-tail,the routed first ECO pass of run release-1.1 with the ECO scripts of commit cd24fde,routed ECO passes route and sign-off of slack electrical frozen (only pending rows failed),4.7,0,4.9,0,0,11178,release.rst
clean-3,RTL of release 1.0 and the release 1.1 patch at commit cd24fde,make -j2 signoff from an empty build (release 1.0 and release 1.1 SIGNOFF PASS),4.7,0,4.9,0,0,11178,release.rst
baseline,release 1.1's RTL folded into the sources at commit a001aa5 with the flow unchanged,make signoff from an empty build (SIGNOFF PASS; check-clocks missed clk_dp skew),8.7,0,5.6,0,0,11172,release.rst
defect-fix,fixed RTL with the release 1.2 measures at commit de0b13a,make signoff from an empty build stopped after the slow repair pass (its routing ended with 878 violations),20.0,0,,,878,,defects.rst
exp-access,run defect-fix slow repair pass replayed with stored access points cleared,detailed routing stopped on DRT-1231 at the same pin and iteration,20.0,0,,,553,,defects.rst
defect-fix-2,fixed RTL at commit a8922fa (same stage keys through final as defect-fix),make eco: the slow repair pass routed every net again after DRT-1231 and failed at 434 violations,20.0,0,,,434,,defects.rst
exp2,run defect-fix slow repair pass with pin access before the incremental global route,stopped in the second routing iteration (first iteration 24675 violations: the global route took up nearly every net),,,,,24675,,defects.rst
exp3,run defect-fix slow repair pass with every wire removed then pin access and a full global route without the SDC (0 clock nets),stopped in the first routing iteration for run defect-fix-3,,,,,,,defects.rst
defect-fix-3,fixed RTL at commit de0b13a (flow 084acc2 to 925ba9c; stage keys through final as defect-fix),make signoff: both repair passes routed the whole block again clean; vt_swap done; shift_hold routed the whole block clean after DRT-1231 (its two-corner final report reads setup -60.3 ps); views not finished,11.4,0,5.2,0,0,,defects.rst
pa-compare,run defect-fix final database,preferred access points of 317520 signal pins as stored / after pin access with wires / after pin access without wires: all equal,,,,,,,defects.rst
df3-signoff,run defect-fix-3 final database (shift-mode stage) with the configuration of commit f00620b,"signoff --only parasitics,slack,electrical,clocks: setup -0.79 ps at SS (func), 8 pins of net12739 at 322 ps against 320 at FF; clocks pass",-0.79,-0.79,5.1,,,,defects.rst
df3-checks,run defect-fix-3 final database,"make check-clocks check-slvt check-scan: pass (clk_dp skew 77.1 ps at SS, crossings 56.9 ps, SLVT 0.79%, 8 chains flush)",,,,,,,defects.rst
shift-test,run defect-fix-3 vt_swap database with eco/eco_repair.tcl of commit adadc6f,"shift-mode stage repair sessions without routing: func setup +9.76 -> +20.0 ps at SS, 9 nets over 288 ps buffered; +18.9 ps at SS read afterwards",18.9,0,,,,,defects.rst
snapshot-fix,fixed RTL at commit 1b11f70 with the flow of commit 9c76d99,make signoff from an empty build stopped at the start of the shift-mode stage (route and both repair passes routed clean; hold +6.82 ps at FF after eco_hold; vt_swap SLVT 1.07% with setup +13.77 ps at SS),13.77,0,5.18,0,0,,defects.rst
snapshot-fix-2,fixed RTL at commit 1b11f70 with the flow of commit b94df0b (stages through vt_swap reused from snapshot-fix),make signoff: the shift-mode stage's func session stopped in its setup repair (RSZ-0074: the global route of net _004567_ from the stored guides reached 1 pin),13.77,0,,,,,defects.rst
shift-setup-test,run snapshot-fix vt_swap database,"func session at SS with every signal wire and guide removed: global route 24 s on 8 threads, setup +13.77 -> +20.13 ps (8 cells resized); with the global-route estimate and the start parasitics read again: slew repair at 288 ps inserted 5 buffers in 6 nets, setup +20.13 ps (8 buffers, 2 cells resized)",20.13,0,28.50,,,,defects.rst
pw-vt,run snapshot-fix vt_swap database with the configuration of commit b94df0b,"signoff --only power,goals: power 74.459 mW, macro 56.722 mW (40.000 mW of table figures), cell_power_mw 17.737 against at most 16.680",,,,,,,power.rst
recover-power-test,run snapshot-fix vt_swap database after the setup repair of shift-setup-test,"repair_timing -recover_power 100 -setup_margin 20: 1,044 resizes (539 cells changed), setup +20.13 -> +10.35 ps at SS; standard cells 17.7185 -> 17.7026 mW (scripts/power_report.tcl with run pw-vt's activity)",10.35,0,28.50,,,,power.rst
snapshot-fix-3,fixed RTL at commit 1b11f70 with the flow of commit 91bdb10 (stages through vt_swap reused),"make signoff: shift-mode stage sessions ran (func setup +20.13 ps at SS; shift SS 4 buffers, 4 nets left over 288 ps; shift FF net12876 at 305 ps unrepaired, ring_in_valid hold +1.97 ps); stopped in the stage's routing",20.13,0,1.97,,,,defects.rst
snapshot-fix-4,fixed RTL at commit 1b11f70 with the flow of commit 23ca762 (stages through vt_swap reused),"make signoff: SIGNOFF FAIL pimc: 25 passed; failed: electrical (scan_out_buffer_3/Y 320.1 ps against 320 ps at SS), goals (cell_power_mw 17.738 against 16.680); project checks pass but check-clocks (skew 87.0 ps in clk_dp and 80.8 ps in clk_d4 at SS)",7.66,0,5.47,0,0,11257,defects.rst
slew-fix-test,run snapshot-fix-4 final database,"scan_out_buffer_3 BUFx2 RVT to SLVT: its pin under 304 ps at SS, setup +7.66 ps and hold +28.48 ps at SS unchanged",7.66,0,,,,,defects.rst
fix-cts-test,run fixed-rebuild cts database with parasitics estimated from placement,"flow/final_fix.tcl at SS: skew target 76 ps, clkbuf_0_clk_meter_fe SLVT to LVT, clk_dp 76.1 -> 72.8 ps; target 64 ps, 4 swaps (clkbuf_0_clk_meter_fe to RVT, its two children to LVT), clk_dp 76.1 -> 60.7 ps, setup +7.02 ps unchanged, clkbuf_0_clk_dp kept by the hold guard",7.02,0,28.79,,,,defects.rst
fix-stage-test,run fixed-rebuild base final database (before the repair passes),"the final_fix stage commands in a build folder of their own: 2 drivers to SLVT for slew, 30 clock buffers slowed; skew 88.5 -> 85.9 ps in clk_dp and 81.4 -> 75.7 ps in clk_d4 at SS; four check sessions pass, 0 endpoints worse",7.90,,8.47,,,,defects.rst
sram-midpoint-test,RTL and flow of commit 6f0b61a with each SRAM clock buffer placed midway between its branch driver and the SRAM pin (flow/clock.tcl not changed in the tree),"make cts in a build folder of its own, then global route and parasitics from it at SS: the latest SRAM clock pin 385.5 -> 416.7 ps and SRAM pin slew 36 -> up to 164 ps; clk_dp skew 96.1 -> 127.4 ps on the same estimate, so the buffers stay at the pins",,,,,,,clock_tree.rst
fixed-rebuild,fixed RTL at commit 1b11f70 with the flow of commit 23ca762,"make shift_hold NUM_CORES=8 from an empty build on a new machine: synth 323 s, floorplan 139 s, global_place 362 s, place 271 s, cts 1,316 s, route 3,793 s, final 400 s, eco 4,334 s (11 leaves split, 84 cells changed, routed clean), eco_hold 3,911 s (1 cell changed, routed clean), the same repairs as run snapshot-fix; stopped in vt_swap when the clock stage changed",,,,,0,,clock_tree.rst
sram-driver-test,RTL and clock stage of commit a6d3657 in a build folder of its own from run fixed-rebuild's placed database,"make cts (4 threads), then global route and parasitics from it at SS: master-table SRAM clock pins 368.5-385.5 -> 348.9-353.0 ps, live-table pins 337.0-354.6 -> 307.7-316.8 ps, SRAM pin slew 33 to 35 ps; clk_dp skew 96.1 -> 81.9 ps on the same estimate (latest sink u_basis.u1_i[0] at 371.3 ps); its cts database equals run fixed-rebuild-2's by MD5",,,,,,,clock_tree.rst
fixed-rebuild-2,fixed RTL at commit 1b11f70 with the flow of commit a6d3657 to shift_hold and final_fix of commit bc27d97,"make shift_hold NUM_CORES=8 in run fixed-rebuild's build folder, then make signoff NUM_CORES=8 RUN_NAME=fixed-rebuild-2 from eco: synth to place reused by key, cts 1,188 s (4 SRAM row drivers, database equal to run sram-driver-test's by MD5); global route 0 overflow, 579,688 um; route 3,486 s (0 violations), final 308 s, routed base clk_dp skew 85.4 ps at SS; eco 3,732 s (8 leaves split, 67 cells changed, routed clean); eco_hold 3,523 s (2 cells, routed clean); vt_swap 1,919 s (SLVT 13.38% -> 1.09%, setup -0.66 -> -0.53 ps at SS); shift_hold 3,529 s (5 cells resized and 2 added at SS in func, 7 added at SS and 15 at FF in shift, routed clean); final_fix 550 s (clk_dp skew 82.3 -> 79.5 ps with 12 meter clock buffers slowed, scan_out_buffer_3 to SLVT, setup +9.08 ps, 0 setup swaps); SIGNOFF OPEN pimc: 27 passed; open: goals (cell_power_mw 17.743 against 16.680); every project check passed",9.08,,5.94,0,0,11228,defects.rst
fix-guard-test,"fixed RTL at commit 1b11f70, final_fix.tcl with the hold guard of the commit that adds this row","flow/final_fix.tcl (4 threads) on run fixed-rebuild-2's routed base database after the four record sessions: 4 clock buffers slowed, clk_dp skew 85.4 -> 76.6 ps and clk_d4 74.4 -> 69.3 ps at SS, setup +12.18 ps unchanged; the four check sessions passed with 0 endpoints worse (hold at FF in func +7.17 ps)",,,,,,,clock_tree.rst
fix-vtswap-test,"fixed RTL at commit 1b11f70, final_fix.tcl with the setup repair of the commit that adds this row","flow/final_fix.tcl (4 threads, setup target 3 ps) on run fixed-rebuild-2's vt_swap database after the four record sessions: clk_dp skew 83.0 -> 75.9 ps with 2 buffers slowed, place12877 BUFx10 LVT -> SLVT for slew, setup -0.53 -> +7.12 ps at SS, 0 cells swapped for setup; 9 pins on place12877's net stay at 324 to 329 ps",7.12,,,,,,defects.rst
setup-fix-test,as run fix-vtswap-test,"the same with a setup target of 12 ps: 3 cells RVT -> LVT, setup +7.12 -> +16.75 ps at SS, 1 swap undone for another endpoint's setup; the four check sessions passed with 0 endpoints worse (hold at FF in func +8.06 ps)",16.75,,,,,,defects.rst
