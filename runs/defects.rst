Meter handoff and refused table access
======================================

Two faults of release 1.1's RTL were found by simulation after its sign-off and are fixed in commit de0b13a. Both
are mended in the RTL, each has a test that fails on the earlier RTL (commit f956fea) and passes on the fixed one,
and the block was laid out again from RTL (run defect-fix below). A third fault, in the same handshake as the
second, is fixed in commit 1b11f70, and the layout of that RTL is run snapshot-fix.

Meter words lost between phases
-------------------------------

The meter front end hands rx_out from clk_dp to clk_d2 through the same staging register as the TX capture. That
register pairs the clk_dp cycles of a clk_d2 cycle by the phase counter, and the TX capture feeds it one register
after its port, so its pairing agrees with the RX port register's. rx_out is five clk_dp registers after the RX port
register, an odd number, so the meter's handoff paired the second word of one clk_d2 cycle with the first word of
the next. An RX word in phase 1 followed by one in phase 0 of the next clk_d2 cycle, which the cadence rule allows,
lost the second word in the meter and set status bit 4. With words in random phase, dwell powers came out wrong, so
the engine tuned on wrong powers.

The fix registers rx_out once more on clk_dp ahead of the handoff (36 flip-flops), so the pairing agrees again. The
TX capture is the only other place where a clk_dp stream is paired into clk_d2 cycles, and its pairing was right.

The bench run ``meter_idle,meter_phases`` drives idle RX words in random phase, about 1,150 of them one clk_dp
cycle after the previous word across a clk_d2 edge, with the engine running, and checks status bit 4 and P+ and P−
against the meter model. ``signoff run signoff/pimc.toml --only lock,design,bench`` on the RTL of f956fea:

::

    FAIL  bench        15 of 16 items passed, 57 s
    [49904000] error: meter_phases: meter overrun in legal traffic: status 0012
    [61484000] error: meter_phases: P+ 13649151 is no sum of 8 idle spans at rx_out (first candidate 5366880)
    [61604000] error: meter_phases: P- 9625601 is no sum of 8 idle spans at rx_out (first candidate 5366880)

and on de0b13a:

::

    PASS  bench        16 of 16 items passed, 56 s
    [61214000] meter_phases: 2878 words in phase 0, 2870 in phase 1, 1154 pairs across a clk_d2 edge

Refused table access met by rst_dp_n
------------------------------------

The clk_d4 server cleared the refused outcome together with the acknowledge on rst_d4. When the ring's
synchronizer had already taken the acknowledge, the ring then read the cleared outcome and ended the access as
done. A write was lost, and a read returned the word of the last served read. The fix keeps the outcome through
rst_d4, as the table read word already was. The status snapshot is the one other value that the ring takes after
its synchronizer has seen an acknowledge, and it was reset by rst_d4 in the same way, so it is now kept through the
reset too and its clock gate no longer opens for the reset. The first snapshot after the reset carries the reset
status.

The reset sweep gains the groups refused_write and refused_read. Each sets up a word W and a different last-read
word, starts the engine so that it refuses the access, and starts each reset in every clk_dp cycle of a 96-cycle
window from the cycle in which the datapath takes the request (one refused transfer takes 81). ``make
check-reset-sweep SWEEP_SEED=20261225`` on f956fea:

::

    refused_write rst_dp_n       96     78     18
    refused_read  rst_dp_n       96     74     22
    [41260.046 ns] error: refused_write rst_dp_n offset 1: write shown done but the table keeps the old word
    [99670.046 ns] error: refused_read rst_dp_n offset 4: read across rst_dp_n ends done with 13cb9b82, the table holds 592d9b1d
    1279 cases, 1239 passed, 40 failed

and on de0b13a every case passes (1,279 of 1,279, 144 s). With rst_dp_n, 93 writes and 92 reads ended refused with
the table unchanged, and the rest, where the reset cleared the acknowledge before the ring took it, were served
after the reset and ended done with the new word written or the table's word read.

Snapshot captured under the datapath reset
------------------------------------------

The fix above removed the snapshot's reset and the rst_d4 term of its gate, but not the load itself.
``snapshot_load`` was ``snap_req_sync && !snap_ack``. rst_d4 clears snap_ack, while snap_req_sync comes from a
synchronizer without reset and still holds the ring's request, so the load rose under the reset and the snapshot
took the reset values (default set, iter 0, busy 0) while the ring's synchronizer already held the acknowledge. The
ring's clk_cfg registers (status_cfg, and the register file during a reload after rst_cfg_n) could then sample the
snapshot while it changed. A two-state simulation shows nothing at the ports, because the whole register changes on
one edge.

The fix adds ``!rst_d4`` to the load (commit 1b11f70). rst_d4 lasts at least 16 clk_d4 cycles after the pin
rises, longer than the ring's take, so the first request seen after the reset is a new one and captures the reset
status. The table outcome and the table read word load only while an access is served, which rst_d4 ends, so they
keep their RTL.

The reset sweep now watches both snapshot registers in every case and fails a case when either changes while the
take is open, that is while snap_req is 1 and snap_ack or a stage of the ring's acknowledge synchronizer is 1
(commit c6d47fd). ``scripts/reset_sweep.sh`` with seed 20261225 on four threads, on the ring of commit b603948:

::

    1279 cases, 1097 passed, 182 failed
    snapshot hold: 75165 takes, 278 met by rst_d4, 182 changes under a take
    [13134.668 ns] error: snapshot rst_dp_n offset 5: snapshot ... changed while the ring was taking it, rst_d4 1

The 182 failures are 89 rst_dp_n and 93 both-reset cases, and none with rst_cfg_n alone. Seeds 1 and 4242 gave 177
and 165. On 1b11f70 every case passes (1,279 of 1,279, 0 changes under a take, 177 s). The self-test runs the
snapshot group on a copy of the ring without the new term and expects this failure in an rst_dp_n case.

Mutants
-------

``signoff run signoff/pimc.toml --only lock,design,bench,mutants`` on de0b13a with the new bench caught 30 of 30
mutants (7 proved equivalent, 2 set aside) and 20 of 20 control mutants (2 proved equivalent). ``meter_phases``
caught one that inverts the branch select of the meter's held words. The draw follows the source text, and this one
did not include the mutant that holds the snapshot's overrun bit at 0, which survived earlier draws.

Layout
------

Run defect-fix is ``make signoff NUM_CORES=8 RUN_NAME=defect-fix`` in a clean clone of commit de0b13a with an empty
build folder. The fixed RTL synthesized to 6,197 flip-flops (release 1.1: 6,161), and the stages ran as follows:

============== ======== =====================================================================================
Stage          Time     Result
============== ======== =====================================================================================
synth          264 s
floorplan      125 s    release 1.1's core, 262.548 x 119.340 um
global_place   353 s
place          297 s
cts            985 s    chains ordered by leaf (leaf changes 3,213 to 326), 8,270 and 45 hold buffers
route          3,644 s
final          290 s    setup +12.4 ps and hold +28.9 ps at SS
eco            5,348 s  8 leaves split, 54 cells changed, setup +20.0 ps after repair; routing not clean
============== ======== =====================================================================================

The slow repair pass routed again the 1,384 nets of the 717 changed and neighbouring cells. Its detailed routing
stopped in the second optimization iteration with 553 violations left:

::

    [ERROR DRT-1231] Pin u_tap_delay.tap_x\[31\]$_DFF_P_/D does not have access point

The pin's net, u_mixer.x0_i[15], was not among the nets routed again and kept its wires, so the router stopped when
it ripped up a kept net. The flow then freed the 129 nets near that cell and routed again, which stopped on two
other pins of kept nets (u_tap_delay.tap_x[20]/D and u_engine.tbl_rdata[25]/SI). A third attempt with 273 more
nets ran all 64 iterations and ended with 878 violations, mostly M2 end-of-line keep-out (417) and M1 and M2
spacing. The stage did not check the count and passed, so the run was stopped in the fast pass.

The same pass was then replayed on the same database (FLOW_VARIANT=exp) with the stored access points of every pin
of the 9,290 cells on nets without wires cleared (38,626 pins) before routing. It reached the same 6,081 and 553
violations and stopped on the same pin in the same iteration after 1,545 s, so stale access points are not the
cause. Routing every signal net again from its guide, which release 1.2's passes fell back to, did not stop.

The flow now routes every signal net again as soon as the partial routing stops, and fails a repair stage whose
routing ends with violations (commit a8922fa). ``tclsh tests/route_retry_selftest.tcl`` (now ``tests/reroute_selftest.tcl``) reads 0 from a clean
run's output and 878 from the stalled one, and fails on output without a count.

Run defect-fix-2 is ``make eco NUM_CORES=8`` in the same clone, updated to commit a8922fa: every stage up to final
kept its key, and the slow repair pass ran again with the new rule. The repair was the same (54 cells changed,
1,384 nets routed again), and the partial routing stopped on the same pin. Routing every signal net again then ran
all 64 iterations and did not converge, and the stage failed after 4,333 s:

::

    Number of violations: 25566, 4166, 3149, 558, 435, then 434 in every later iteration
    Error: eco.tcl, 209 ECO: detailed routing ended with 434 violations

The 434 violations lie around the 54 changed cells, which are spread over the die: the distance from each
violation to the nearest changed cell has a median of 4.9 um, and 90% are within 11.7 um (read from the pass's
DRC report and the cell lists of the final and the repaired databases). 338 are on M2: 213 end-of-line keep-out,
124 metal spacing and 61 shorts, 91 of them against a supply net. The largest group, 52, surrounds the clock
generator's gates and delay cells near (130, 62) um, on clk_copy, clk_d2, clk_applied and the gated history clocks.
The route stage had routed the same placement clean (25,091, 3,782, 2,750, 126, 6, 0). Unlike the repair pass, it
runs pin access and global routing on a block without wires; the repair pass ran pin access beside the wires of
the routed block and kept its global route's guides.

Two replays on the repaired database were stopped before they showed a result. In the first (FLOW_VARIANT=exp2),
pin access ran before the incremental global route; that route then took up nearly every net, and the first
routing iteration ended with 24,675 violations. The second (FLOW_VARIANT=exp3) removed every wire first, then ran
pin access, a full global route and detailed routing, but without the SDC, so its global route found no clock nets
(the route stage found 441 and kept them on M4 to M7). Both were stopped for the flow run below, which tries the
same set-up with the SDC read.

Run defect-fix-3 is ``make signoff NUM_CORES=8 RUN_NAME=defect-fix-3`` in the same clone, updated to commit
084acc2, where a repair pass removes every signal wire and then runs pin access, a full global route with the
platform's layer settings and the SDC's clocks, and detailed routing with the route stage's limit of 64 iterations.
Every stage up to final kept its key. The slow repair pass made the same repair (8 leaves split, 54 cells changed);
its global route found 449 clock nets (the route stage's 441 and the 8 split leaves), and detailed routing converged
as the route stage's did:

::

    Number of violations: 24813, 3733, 2834, 99, 3, 3, 0
    ECO: detailed routing ended with no violations

The pass took 4,327 s, and its final report reads setup +11.4 ps at SS (+12.4 ps before the pass).

The fast repair pass (hold at FF, margin 5 ps) found hold at -8.3 ps, changed 7 cells, and read +5.7 ps after the
repair. Routed again the same way (24786, 3818, 2888, 111, 7, 0), it read +5.2 ps with global-route parasitics; the
pass took 4,591 s. Since routing the whole block takes about 70 minutes a pass, the shift-mode routing step, which
follows a repair of a few ring-input paths, routes only what that repair changed and falls back to routing the whole
block if that stops (commit a29a806). The run was restarted at that commit after the fast pass, and every stage up
to eco_hold kept its key.

vt_swap took 2,172 s. Its own timer read setup +9.5 ps before and +9.8 ps after the swap (func, SS, 14 endpoints
under the 20 ps margin), hold +29.0 ps, and SLVT share 15.57% before and 0.79% after; its four check sessions (func
and shift at SS and FF) passed. It also read 36 slew violations at SS, before and after. The route stage's final report had
none (worst slew slack +0.8 ps); after the slow pass, routed again as a whole, one pin was over
(u_rx_path.q3[13]/SI, -5.7 ps), and after the fast pass the report, read at FF, lists 47 pins of one 104-pin net,
net12739 (a BUFx10 driving gate inputs), down to -40.6 ps (360.6 ps against Liberty's 320 ps). The repair passes
repair slew before they route, from the parasitics of the previous routing, so a net whose new route is slower is
not seen. The shift-mode stage now lists
the nets over a limit in its slow session and buffers them (commit 925ba9c): it found net12739 and _004331_ and
added one buffer to each. Its report after the repair still lists net12739, since that net keeps its old parasitics
until it is routed and extracted again.

The shift-mode stage's fast session added 9 cells for the ring-input hold margin, and its routing step marked 11
cells and 21 nets, and routed again the 179 nets of those cells and of 108 neighbours. That routing stopped again on
the same pin as in run defect-fix:

::

    Number of violations: 372, 100
    [ERROR DRT-1231] Pin u_tap_delay.tap_x\[31\]$_DFF_P_/D does not have access point
    ECO: wires of 90553 signal nets removed; every signal net is routed again

So routing only what a repair changed stops on that pin whatever the change, and the step fell back to routing
the whole block, as the repair passes do.
Routing the whole block then converged (25074, 3913, 2936, 110, 1, 0), and the stage ended after 6,775 s. Its final
report, read with the slow and the fast corner in one session, shows the 47 loads of net12739 within the slew limit
(worst slew slack +16.3 ps) and setup -60.3 ps (TNS -1,617 ps); no single-corner timer and no sign-off run has read
that database, so the setup figure is not judged. The views stage had started when the session ended the run.

Run pa-compare read the preferred access point of every signal pin of run defect-fix's final database three times
in one session: as stored, after pin access beside the routed wires, and after pin access with every signal wire
removed (``pin_access`` on 2 threads, about 14 minutes each). All 317,520 pins had the same preferred access points
in the three readings, u_tap_delay.tap_x[31]/D included ({315 153}); 1,178 macro pins have none in any of them. So
the access points computed beside the wires are not what stopped the partial routing, as far as the preferred ones
go; the full sets of access points were not compared. Which step of routing the whole block again (pin access,
the full global route or detailed routing from new guides) makes the difference is not known. The comment of
``flow/reroute.tcl`` had given the access points as the cause; it now states what the runs showed. Since the
shift-mode stage's partial routing stopped on the same pin as every other partial routing of this block, that
stage now routes the whole block at once (``PIMC_ECO_ROUTE_ALL = 1``). Both changes alter the keys of the repair
passes and the later stages, so ``make signoff`` at that commit rebuilds from the slow repair pass.

Run df3-signoff is ``signoff run signoff/pimc.toml --only parasitics,slack,electrical,clocks`` at commit f00620b
on run defect-fix-3's shift-mode database, one corner a session as sign-off always times. It settles the two-corner
reading above:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 8 pins over; worst _126131_/A1 0.3221 ns (at most 0.32), _126077_/A1 0.322 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000786 ns (at least 0), u_meter_fe.u_handoff.out_data[32]$_DFF_P_/QN to
            u_meter_fe.accumulator[3][23]$_DFFE_PP_/D; 1 of 13052 endpoints miss
    PASS  clocks       19 of 19 items passed
    figures: period_ns=0.9042 setup_slack_ns=-0.000786 hold_slack_ns=0.005117

So routing the whole block in the last stage took 10.5 ps from the worst func path at SS (+9.76 ps after vt_swap),
and the 8 pins over the slew limit at FF are loads of net12739 again (304 ps at SS, 322 ps at FF), which the stage's
slow session had buffered against its SS reading only. Hold is +5.1 ps at FF. Run df3-checks, ``make check-clocks
check-slvt check-scan`` on the same database, passed all three: clk_dp insertion 235.6 to 312.7 ps at SS with
77.1 ps of skew, 56.9 ps of skew at crossings over 1,589 endpoints, SLVT 0.79%, and every chain flushed.

The shift-mode stage now starts with a func session at SS that repairs setup on the whole block to the slow pass's
20 ps margin, and each of its shift sessions, at SS and at FF, sets the SDC's slew limit 10% under Liberty's 320 ps
and repairs the nets over it (commit adadc6f). Buffer removal is left out of that setup repair, because it crashed
on this database (signal 11 in its slew estimate). Run shift-test ran the three repair sessions on run
defect-fix-3's vt_swap database without routing:

============================== ===================================================================
Session                        Result
============================== ===================================================================
func, SS, setup margin 20 ps   +9.76 -> +20.0 ps, 47 cells resized, 1 buffer, 1 clone, 2 pin swaps
shift, SS                      9 nets over 288 ps (net12739, _004331_, five scan_out nets, two
                               more), 5 buffers; ring-input hold to 5 ps
shift, FF                      ring-input hold to 5 ps, 9 cells
============================== ===================================================================

A single-corner reading at SS in func of the result, with the vt_swap parasitics on unchanged nets and none on new
ones, gave setup +18.9 ps. The stage's routing and a sign-off of its result have not run with these sessions.

Run snapshot-fix is ``make signoff NUM_CORES=8 RUN_NAME=snapshot-fix`` in a clean clone of commit 9c76d99 (the RTL
of 1b11f70) with an empty build folder. The stages ran as follows, and the run was stopped when the shift-mode stage
of that commit's flow started:

============== ======== =====================================================================================
Stage          Time     Result
============== ======== =====================================================================================
synth          378 s    6,197 flip-flops
floorplan      180 s
global_place   585 s
place          414 s
cts            2,025 s  leaf changes 3,190 to 333, 27 buffers, 8,312 and 47 hold buffers
route          5,133 s  25148, 3952, 2734, 80, 3, 3, 0 violations
final          469 s    setup -2.85 ps with both corners in one session (not judged), design area 17,046 um2
eco            4,085 s  11 leaves split, 84 cells changed, setup +20.1 ps after repair; routed clean
                        (25239, 3564, 2797, 116, 13, 0); final report +11.84 ps at SS, one scan_out buffer at
                        335 ps of slew at SS
eco_hold       4,439 s  hold at FF +2.87 -> +5.68 ps, 1 cell changed; routed clean (25067, 3617, 2826, 92, 3, 3,
                        0); +6.82 ps on global-route parasitics, no slew violation at FF
vt_swap        2,305 s  SLVT 13.32% -> 1.07%, setup +13.77 ps at SS, hold +5.18 ps at FF in func; four checks
                        pass (shift ring-input hold +2.17 ps at SS, left to the shift-mode stage)
============== ======== =====================================================================================

The cts and route stages took about twice and 1.4 times as long as in run defect-fix, with CI and the runs above
sharing the machine during both. The run used the flow of commit 9c76d99. The shift-mode stage of commit adadc6f changes only
that stage's key, so ``make signoff`` at main reuses every stage up to vt_swap from this run's build folder and
runs the new shift-mode stage, the views, sign-off and the checks.

The shift-mode stage on the fixed RTL
-------------------------------------

Runs snapshot-fix-2 to snapshot-fix-4 are ``make signoff NUM_CORES=8`` in the clone of run snapshot-fix with its
build folder, so every stage through vt_swap was reused by key (``unchanged``) and only the shift-mode stage and
what follows it ran.

- Run snapshot-fix-2 (commit b94df0b) stopped 116 s in, in the stage's func session: the first buffering move of
  the setup repair found that the global route of net _004567_ (7 pins, a flip-flop's QN with a scan link among
  its loads), which the router had taken from the database's stored guides, reached 1 pin (RSZ-0074).
- Run shift-setup-test ran the func session's repair in test sessions on run snapshot-fix's vt_swap database.
  Clearing the guides after the global route, clearing them before it with the wires kept, and an estimate from
  placement after it all stopped on the same net; an estimate from placement without a global route crashed in
  the buffering move, which asks the global router for pin positions (signal 11). With every signal wire and guide
  removed ahead of the global route, the global route took 24 s on 8 threads, and setup went from +13.77
  to +20.13 ps at SS with 8 cells resized. With the resizer's estimate from that global route and the start
  parasitics read again for every other net, a slew repair at 288 ps inserted 5 buffers in 6 nets, and the setup
  repair after it also ended at +20.13 ps. Commit 91bdb10 makes the stage's sessions remove the wires and guides
  (``PIMC_ECO_UNROUTE``), since the stage routes every net again at its end; commit 23ca762 adds the estimate.
- Run snapshot-fix-3 (commit 91bdb10) ran the three sessions and was stopped in the stage's routing: without the
  estimate the sessions repaired with no wires on changed nets (EST-0027). The FF session left net12876 at 305 ps
  against the 288 ps repair limit with no buffer, and its hold repair could not buffer ring_in_valid, whose path
  stayed at +1.97 ps against the 5 ps port margin, because only the ring's data inputs went through the stage's
  port loop. Commit 23ca762 puts every ring input through it.
- Run snapshot-fix-4 (commit 23ca762) ran the stage, the views, sign-off and the
  project checks in 6,905 s. The func session took setup at SS from +13.77 to +20.13 ps, the SS shift session
  buffered 5 of the 6 nets over 288 ps, the FF session found none, and the whole block routed clean. Sign-off
  ended ``SIGNOFF FAIL pimc: 25 passed; failed: electrical, goals``. Setup was +7.66 ps at SS and hold +5.47 ps,
  and the one slew miss was scan_out_buffer_3/Y at 320.1 ps against 320 ps at SS in both modes, a BUFx2 at RVT
  driving the scan_out[3] port. ``cell_power_mw`` read 17.738 mW against 16.680 mW. Every project check passed but
  ``make check-clocks``, which read 87.0 ps of skew in clk_dp and 80.8 ps in clk_d4 at SS. The latest sinks are
  seven master-table SRAM clock pins at 331 to 335 ps behind SLVT buffers, and the earliest are 650 flip-flops under
  256 ps on 24 leaves, most of them in the meter's gated tree.
  The run's ``--record`` row was written in its clone on a machine that has since been replaced, so
  ``runs/signoff.csv`` has no row for it, and the figures here are from its report as read at the time.
- Run slew-fix-test swapped scan_out_buffer_3 to its SLVT master on that run's final database, which took its pin
  under 304 ps and left setup (+7.66 ps) and hold (+28.48 ps) at SS as they were. The stage ``final_fix`` makes this
  swap and slows the clock buffers above the earliest sinks by threshold, with check sessions in each mode and
  corner, ahead of the views.
- Run fix-stage-test ran the stage's commands on the routed base database of run fixed-rebuild (the route and final
  stages of this flow, before the repair passes) in a build folder of its own, in 14 minutes on 4 threads. Two
  drivers took SLVT for slew (setup at SS from -2.85 to +7.90 ps), and 30 clock buffers were slowed, which took the
  skew from 88.5 to 85.9 ps in clk_dp and from 81.4 to 75.7 ps in clk_d4. The four check sessions passed with no
  endpoint worse. The earliest sinks left, meter registers at 249.4 ps, are held by the 5 ps hold margin at FF, and
  the eight master-table and dither SRAM clock pins stay the latest at 324 to 335 ps. Their sram_clock buffers hang
  on the clk_d4 root net 51 to 125 um from its driver, so their inputs see 83 to 105 ps of slew and each buffer
  takes 47 to 50 ps. With a 2 ps bound on the growth of clock-pin slew instead of the 55 ps ceiling, the leaf
  buffers were all refused and the skew stayed at 88.5 ps.
- The stage ``final_fix`` also repairs setup at SS by threshold, since the whole-block routing of the stage before
  can leave the worst paths a few ps short (run fixed-rebuild-2's vt_swap database read -0.53 ps). The cells of the
  worst path take a faster threshold, the slowest stage first, until setup is 3 ps at SS, under the hold guard of
  the skew repair applied to the registers in each cell's fanout. Run fix-vtswap-test ran the stage's script on
  that database: the skew repair took clk_dp from 83.0 to 75.9 ps with two buffers, and the slew swap of
  place12877 (BUFx10 to SLVT) took setup to +7.12 ps, so the setup repair had nothing to do. Nine pins on that
  buffer's net stay at 324 to 329 ps, over the 320 ps limit; the shift-mode stage repairs slew within 10% of the
  limit before this stage. Run setup-fix-test ran it again with a target of 12 ps to exercise the setup repair:
  three cells took LVT (setup +7.12 to +16.75 ps at SS), one swap was undone because another endpoint under the
  setup margin lost slack, and the four check sessions passed with no endpoint worse (hold at FF in func +8.06 ps).

Run fixed-rebuild-2: the fixed RTL's layout with the row drivers
-----------------------------------------------------------------

Run fixed-rebuild-2 is ``make shift_hold NUM_CORES=8`` at commit a6d3657 in run fixed-rebuild's build folder,
stopped in the slow repair pass, then ``make signoff NUM_CORES=8 RUN_NAME=fixed-rebuild-2`` in the same folder,
which went on from that pass. The stages up to shift_hold have the same keys at commits a6d3657 and bc27d97, and
final_fix ran the script of commit bc27d97; ``make final_fix`` at bc27d97 reads every stage as unchanged.

============== ======== =====================================================================================
Stage          Time     Result
============== ======== =====================================================================================
synth to place          reused by key from run fixed-rebuild
cts            1,188 s  one BUFx16f driver for each SRAM row's clock buffers
route          3,486 s  global route 0 overflow; detailed route 0 violations
final          308 s    clk_dp skew 85.4 ps at SS on the routed base database
eco            3,732 s  8 leaves split, 67 cells changed; routed clean
eco_hold       3,523 s  2 cells changed; routed clean
vt_swap        1,919 s  SLVT 13.38% -> 1.09%, setup -0.66 -> -0.53 ps at SS; four checks pass
shift_hold     3,529 s  func at SS: 5 cells resized, 2 added; shift: 7 cells added at SS, 15 at FF; routed clean
final_fix      550 s    clk_dp skew 82.3 -> 79.5 ps at SS (12 meter clock buffers to LVT), scan_out_buffer_3 to
                        SLVT for slew, setup +9.08 ps at SS, no setup swap needed; four checks pass
============== ======== =====================================================================================

The views, sign-off (678 s) and the project checks took about 29 minutes together. Sign-off ended ``SIGNOFF OPEN
pimc: 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Setup is +9.08 ps
in func at SS, hold +6.76 ps in func at FF and +5.94 ps in shift at FF (ring_in_data[12], over the 5 ps margin),
static IR drop 1.12% on VDD, and no slew miss is left. The one open item is ``cell_power_mw``, 17.743 mW against at
most 16.680 mW. Every project check passed: the four-state reset (4 of 4), the reset sweep (1,279 of 1,279, seed
20261225), the floorplan, ``make check-clocks`` (clk_dp 247.5 to 327.0 ps at SS, skew 79.5 ps; clk_d2 70.9 ps;
clk_d4 74.1 ps; worst crossing skew 70.3 ps over 1,589 endpoints, no miss), the SLVT share (1.08%), the scan flush
(8 chains, 6,197 flops), the latencies (6 and 20 cycles) and the views. The clk_dp skew has 0.5 ps to spare:
final_fix stopped at 79.5 ps because the setup guard refused the meter's clock root, whose paths the shift-mode
stage's setup repair had brought within the 20 ps margin.

``make stage-record`` wrote these keys, and the MD5 of the final database, for a later run to compare with:

.. code-block:: text

   key synth 62d1698ca678dd1f        key cts 3bd9a6b409523aed     key eco_hold bae84c77c9f4ac2b
   key floorplan 6a65218e58eb6f28    key route 8725d30ed577d7d3   key vt_swap a46d8c13a9623cd4
   key global_place 15046db363e451eb key final 1f5b739414b79559   key shift_hold 3266de23134df0d8
   key place 3fd0a1e2669a9d54        key eco a4c7916d736cbc22     key final_fix 731d7b5fa5222c50
   md5 e71a97a45f27ca5675376093f9e57dda  final_fix/6_final.odb

Not checked
-----------

- The hold check sees a snapshot change only if the reloaded value differs, and the simulation has no
  metastability. tbl_rdata and the table outcome are not watched by it.
- With rst_cfg_n or both resets, the new sweep groups check only the table contents and tbl_status, because the
  ring reset clears the outcome.
- The meter sees words in both phases only with the canceller off (meter_phases). The workload drives one phase.
