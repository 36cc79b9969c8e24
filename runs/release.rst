Clean-checkout sign-off and release 1.0
=======================================

Four runs make release 1.0. Run clean-2 is ``make signoff`` from a clean checkout with an empty build folder at
commit 1eb08fd, and it ended ``SIGNOFF PASS`` with every project check passing. Run release-1.0b is ``signoff run
signoff/pimc.toml --release`` on its database. The two earlier runs are kept below: run clean-1, the first
empty-build run at commit 781aea6, failed one sign-off entry, and run signoff-1.0 passed at commit c5cef4f with
every stage of clean-1 reused. Commits c5cef4f and 1eb08fd have the same RTL, constraints, flow, scripts and
sign-off configuration; the commits between them change documents and the record of sign-off figures only.

Run clean-2
-----------

The repository was cloned at commit 1eb08fd into an empty folder, ``build/`` was linked to an empty folder, and

.. code-block:: text

   make signoff NUM_CORES=8 RUN_NAME=clean-2

ran every stage from the committed files on 8 threads, from 23:41:58 to 02:16:58 (9,300 s), with sign-off 1.6d,
and returned 0. Each stage printed the same content key as in run clean-1, and none was reused.

=============== ========== =========================================================================
Stage           Time (s)   Result
=============== ========== =========================================================================
synth           238        88,300 cells
floorplan       109        database byte-identical to clean-1's
global_place    349        byte-identical
place           228        byte-identical
cts             651        byte-identical
route           2,956      byte-identical
final           293        database byte-identical
eco             1,715      slow pass, 37 cells changed, 1,107 nets routed again; byte-identical
eco_hold        1,638      fast pass; final database byte-identical
views, sign-off 1,123      views, ``signoff run --record`` and ``make -k checks``
and checks
total           9,300
=============== ========== =========================================================================

"Byte-identical" compares the stage's ODB with clean-1's by MD5. The synthesized netlists differ only in the
source paths of their attributes, which name the clone's folder. The final GDS files differ only in the date
fields of their BGNLIB record and 225 BGNSTR records, and agree in every other record of 12,893,299 (a record by
record comparison). The stage times are within 10% of clean-1's except for the two ECO passes (12% and 13%
longer). So one commit's flow, on a pinned thread count, repeats exactly from an empty build.

Sign-off ended

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   figures: bench_rx_msps=491.63 bench_rx_latency=6 bench_tx_latency=20 synth_cells=88300 die_area_um2=33001
            core_area_um2=31332 cell_area_um2=11161 wire_length_um=4.387e+05 power_mw=75.653 period_ns=0.9042
            setup_slack_ns=0.0139 hold_slack_ns=0.001461 timed_endpoints=25970 exceptions=24
            excepted_endpoints=2126 max_delays_ns=16.329
   SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a ``--record`` run, which writes ``runs/signoff.csv``; the file came out
unchanged. ``make -k checks`` then passed every project check:

.. code-block:: text

   reset_x: 4 passed, 0 failed
   reset_sweep: 703 cases, 703 passed, 0 failed (seed 20261225)
   check_floorplan: all passed
   PASS: clock trees and crossings
   SLVT 13552 of 88540 standard-cell instances, 15.31% (limit 28%)
   scan_flush: pass (8 chains, 6,137 flops)
   check_latency: pass
   PASS: views read back at the top

The lock check is not applicable in a clone outside the project's folder; ``signoff run --only lock`` in the
project's own checkout at the same commit passed 2 of 2.

Run release-1.0b
----------------

In the same clone, ``signoff run signoff/pimc.toml --release --out build/signoff/release`` ran every check on the
database of clean-2, from 02:23 to 02:33:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_rx_msps=491.63 bench_rx_latency=6 bench_tx_latency=20 synth_cells=88300 die_area_um2=33001
            core_area_um2=31332 cell_area_um2=11161 wire_length_um=4.387e+05 power_mw=75.653 period_ns=0.9042
            setup_slack_ns=0.0139 hold_slack_ns=0.001461 timed_endpoints=25970 exceptions=24
            excepted_endpoints=2126 max_delays_ns=16.329
   SIGNOFF PASS pimc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` as clean-2 had written it. The pending row
``master_table_power``, whose reason starts with ``tool:``, stood in the release; sign-off 1.6d analyses the
master tables at the live table's 3 mW, as in run clean-1, and reads the same 75.653 mW.

Run signoff-1.0.1
-----------------

Commit 95818ba widens the sign-off entry for scan_out from ``u_ring.held_set[68]`` to ``u_ring.*``, still only
into scan_out and only in func, so that the entry holds wherever the stitcher ends the clk_cfg chain. Before the
commit, ``signoff run --only crossings`` with the new entry passed 9 of 9 on the database of clean-2 and on an
earlier routed database of the frozen RTL of commit 46ce006, left in the project's own build folder before run
clean-1, whose clk_cfg chain ends on ``u_ring.status_cfg[6]``. The entry of release 1.0 failed
on the latter:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.status_cfg[6] (clk_cfg) to scan_out[0] (clk_dp)
   fail static/u_ring.held_set[68]: u_ring.held_set[68], scan_out: matches no crossing that an earlier entry has
   not taken

The clone was brought to commit 95818ba, and ``make signoff NUM_CORES=8 RUN_NAME=signoff-1.0.1`` reported every
stage key unchanged, reused the stages of clean-2, and ran views, sign-off and the project checks from 02:40 to
02:57:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 103 s
   SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project check passed again, and the figures equal clean-2's.

Run clean-1
-----------

The repository was cloned at commit 781aea6 into an empty folder, ``build/`` was linked to an empty folder, and

.. code-block:: text

   make signoff NUM_CORES=8 RUN_NAME=clean-1

ran every stage from the committed files on 8 threads, from 19:55 to 22:20. The RTL is that of commit 9feddc9,
with the table read word unreset, so synthesis and every stage after it are new.

=============== ========== =====================================================================
Stage           Time (s)   Result
=============== ========== =====================================================================
synth           264        88,300 cells
floorplan       107
global_place    321
place           215        setup -71.2 ps after detailed placement
cts             624
route           2,823      0 overflow, setup +9.0 ps at global route, 0 violations after 5 passes
final           287        setup +10.09 ps at SS in the final report
eco             1,524      slow pass: 5 clock leaves split, 15 setup endpoints under 20 ps repaired by
                           29 resizes, 37 cells changed, 1,107 nets routed again; setup +13.90 ps
eco_hold        1,455      fast pass: 1 clock leaf split, 3 hold buffers, 5 cells changed, 203 nets
                           routed again
views, sign-off 1,032      views, ``signoff run --record`` and ``make -k checks``
and checks
total           8,652
=============== ========== =====================================================================

Sign-off ended

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 102 s
         fail qualified/u_ring.held_set: scan_out[0] takes u_ring.held_set with no select, enable or clock gate
         that follows from a listed synchroniser out of clk_cfg (data that is only flagged valid is of the scheme other)
         fail static/u_ring.status_cfg: u_ring.status_cfg, scan_out: matches no crossing that an earlier entry has
         not taken
   figures: ... synth_cells=88300 cell_area_um2=11161 wire_length_um=4.387e+05 power_mw=75.653
            period_ns=0.9042 setup_slack_ns=0.0139 hold_slack_ns=0.001461
   SIGNOFF FAIL pimc (not signed off): 26 passed; failed: crossings; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Every other check passed, and so did every project check: four-state reset 4 of 4, reset sweep 703 of 703 (seed
20261225), floorplan, clock trees and crossings, SLVT share 15.31%, scan flush on all eight chains, latencies 6
and 20 cycles, and the read-back of the views. The lock check is not applicable in a clone outside the project's
own folder, where the lock that it compares with is absent. In the project's own checkout it passed 2 of 2 on the
same files (``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of commit 9feddc9).

The one failure is a sign-off entry, not the design. The scan stitcher picks each chain's last flip-flop by
location. With the new placement the clk_cfg chain ends on ``u_ring.held_set[68]``, where it ended on
``u_ring.status_cfg`` before, so the qualified entry for the ring's held set took that flip-flop's func path to
scan_out[0], and the static entry for scan_out matched nothing. Commit c5cef4f names ``u_ring.held_set[68]`` in
the static entry and puts it ahead of the qualified one. ``signoff run --only crossings`` on the clean-1
database then passed 9 of 9. No flow input changed, so every stage key stayed the same.

Run signoff-1.0
---------------

The clone was brought to commit c5cef4f, and ``make signoff NUM_CORES=8 RUN_NAME=signoff-1.0`` ran on the same
build folder. Every stage from synthesis to the fast ECO pass reported its key unchanged and was reused, and
views, sign-off and the project checks ran again.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 91 s
   PASS  slack        36 of 36 items passed, 158 s
   figures: bench_rx_msps=491.63 bench_rx_latency=6 bench_tx_latency=20 synth_cells=88300 die_area_um2=33001
            core_area_um2=31332 cell_area_um2=11161 wire_length_um=4.387e+05 power_mw=75.653 period_ns=0.9042
            setup_slack_ns=0.0139 hold_slack_ns=0.001461
   SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures equal clean-1's, since the database is the same. ``make -k checks`` passed every project check
again: four-state reset 4 of 4, reset sweep 703 of 703 (seed 20261225), floorplan, clock trees and crossings,
SLVT share, scan flush on all eight chains, latencies, and the read-back of the views. The whole run took 18
minutes, from 22:24 to 22:42, and ``make signoff`` returned 0.

Run release-1.0
---------------

In the same clone, ``signoff run signoff/pimc.toml --release --out build/signoff/release`` ran every check on the
database of clean-1, from 22:43 to 22:53:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_rx_msps=491.63 bench_rx_latency=6 bench_tx_latency=20 synth_cells=88300 die_area_um2=33001
            core_area_um2=31332 cell_area_um2=11161 wire_length_um=4.387e+05 power_mw=75.653 period_ns=0.9042
            setup_slack_ns=0.0139 hold_slack_ns=0.001461
   SIGNOFF PASS pimc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` as signoff-1.0 had written it, and the pending row
``master_table_power``, whose reason starts with ``tool:``, stood in the release. The lock check was not
applicable in the clone, as in the other two runs, and ``signoff run --only lock`` in the project's own checkout
passed 2 of 2.

Against run eco-hold
--------------------

=========================== =============== =============== ==========================================
Figure                      eco-hold        clean-1         cause of the change
=========================== =============== =============== ==========================================
cells after synthesis       88,517          88,300          64 reset muxes of tbl_rdata gone
standard-cell area          11,312 um2      11,161 um2      new synthesis and placement, fewer ECO cells
setup, func SS              +0.096 ps       +13.9 ps        slow ECO pass with a 20 ps margin
hold, worst                 +6.144 ps       +1.461 ps       see below
power                       75.777 mW       75.653 mW
wire length                 451,460 um      438,704 um
clk_dp insertion, SS        253.3 to 322.0  241.7 to 309.4
worst crossing skew         47.0 ps         62.0 ps
SLVT share                  14.35%          15.31%
starting utilization        53.82%          53.73%
=========================== =============== =============== ==========================================

Both runs pinned 8 threads. The RTL and the ECO passes changed between them, so every figure moved for that
reason and none of them measures noise. The stage keys hash the contents of each stage's inputs and the ECO
passes' settings, and signoff-1.0 found them all unchanged on a checkout that had been laid anew.

The ECO worked as the correlation predicted. The slow pass read +20.5 ps after its repair and sign-off read
+13.9 ps, a loss of 6.6 ps to its leaf splits and rerouting, within the 20 ps margin. Hold came out under the
fast pass's 5 ps margin. Its worst path is a port path in the shift mode at SS, ring_in_data[3] into
``u_ring.in_data[3]``, at +1.5 ps (+3.1 ps at FF). The shift SDC budgets every port from 0 ns of the clk_dp
arrival, while the ECO passes time the func SDC and add only the scan inputs in shift timing, so no pass sees
this path. The worst func hold path is +5.4 ps at FF (``u_fir.g_mac[2].u_mac.imag_low_carry[18]`` into
``real_sum[20]``), just over the fast pass's 5 ps margin. The next change is a hold pass on the shift SDC's
port budgets in both ECO passes.

Not checked
-----------

The DRC of sign-off ran on its sample of windows. Flat timing in a top level was not run. Runs clean-1 and
clean-2 measured the repeatability of one flow on one thread count, not on another thread count or machine.

Release 1.1
===========

Release 1.1 is the per-branch bypass, made as an ECO on release 1.0's final database (``eco/``). It is commit
cd24fde: run clean-3 is ``make -j2 signoff`` from a clean checkout with an empty build folder at that commit, and
run release-1.1b is ``signoff run signoff/pimc-eco.toml --release`` on its ECO database; both are at the end of this
part. The attempts that came before them are kept here with what each showed.

Trial on a development database
-------------------------------

The ECO stage was first run on a copy of clean-2's build with a patch from the working tree, and its result was
given to ``signoff run signoff/pimc-eco.toml`` (run release-1.1-trial). The layout kept every start cell in place
(``frozen`` passed 7 of 7, ``cells_moved=0``), but sign-off failed it on three counts:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail opens: 253 of 89249 nets open: eco_port_hold_3_net (u_ring.in_data[5]$_SDFF_PP0_/D on V1 at
           210.789 102.483 um does not reach eco_port_hold_3/Y), ...
   FAIL  equiv        5 of 6 items passed
           fail registers: 8 of 6163 registers' next states differ from the synthesised netlist: u_ring.file[124],
           u_ring.file[125], u_ring.file[126], u_ring.file[127], u_ring.ring_out_data[2] and 3 more
   FAIL  bench        15 of 16 items passed
           fail run/test=model,model_bypass: ... model_bypass vectors missing from tests/cases

- Opens. The routing session started an incremental global route on the database read from disk. The router
  took up no net of the ECO (``write_guides`` listed none of them), so detailed routing left all 247 new nets and
  6 hold-buffer nets without wires while it reported 0 violations. A plain ``global_route`` routes exactly the
  nets without wires (``Routed nets: 252`` on the same database), and the routing session now uses it and stops
  when a net that it routes again has no wires afterwards. The same test, run in a session of its own on this
  trial's final database, stopped with ``ECO: 253 nets left without wires``.
- Equivalence. The netlist difference matched patched nets to start nets by simulation signatures. Random words
  rarely select one ring address, so the write decode of the new ``ctrl`` bits matched a constant and the read
  multiplexer's bits 5:2 matched start nets without the ID register's term, and the layout read the ID register
  as 5c01 instead of 5c31. Every reused start net is now proved equal (an ABC sweep, then Yosys SAT on what it
  leaves open). On this patch the proof refuted 8 of the 267 matches of the first walk and 4 more in later walks,
  and the patch grew from 211 to 225 gates. Applied to the start netlist, the new patch proves equal to the
  patched synthesis at all 13,063 sink pins, and the old one fails exactly at the 8 registers that sign-off named.
- Vectors. Sign-off runs the bench from the project root, and the patched copy lies in ``build/release-1.1``, so
  the bench found the release 1.0 vectors but not the new ones. The patched bench reads its vectors beside its
  own source file.

First runs at the release commits
---------------------------------

``make -j2 signoff`` in a clean checkout, with the build folder of run clean-2 copied in:

- At commit a819df9 the release 1.0 ``eco`` stage started again although its key was unchanged: the ECO's make
  fragment defined ``ECO_RESULTS`` too, which pointed release 1.0's ECO stages at release 1.1's folder. The run
  was stopped at once and the build copied again, and the fragment's folder is now ``PATCH_RESULTS``.
- At commit ba2323b release 1.0 signed off (``SIGNOFF PASS pimc: 27 passed``), and the ECO's first pass routed
  every net (6,004 violations after the first of five iterations, 0 after the last, 20 min 54 s, 27.5 GB). Timed on its extracted parasitics, setup at SS failed by 77.1 ps
  on ``u_rx_path.i3[1]`` to ``u_rx_path.i4[15]``, and the routed setup repair crashed in ``rebuffer``
  (``grt::GlobalRouter::getPinGridPositions``), so the stage stopped.

The path is release 1.0's ripple-carry subtraction followed by the two gates that select and end each sum bit.
Release 1.0 had +27.2 ps there. The patch rebuilds those two gates (AND2 and XNOR2) with the bypass in the select,
and the ECO had placed them by the centre of their pins, 9 and 26 um from the sites of the gates that they replace,
because the XNOR also reads the RX word from a register 56 um west:

=========================== ====================== ====================== ==========================
Stage of the path           release 1.0            ECO, first pass        cause
=========================== ====================== ====================== ==========================
last carry (MAJx2), load    27.9 ps, 1.6 fF        40.8 ps, 8.3 fF        wire to the moved gates
sum XOR2                    51.0 ps, 0.6 fF        70.0 ps, 2.9 fF        wire to the new AND2
select AND2                 30.3 ps, 0.9 fF        46.1 ps, 3.3 fF        wire to the new XNOR2
sum XNOR2                   54.9 ps, 0.7 fF        81.2 ps, 6.2 fF        26 um back to i4[15]
slack                       +27.2 ps               -77.1 ps
=========================== ====================== ====================== ==========================

The ECO now puts each new gate in the site of the removed gate of the same function that read the same start
nets, and the rest in the nearest free site of their function near their loads and new drivers (96 of 225 gates
on this patch). The routed setup repair leaves buffering out.

Run release-1.1
---------------

At commit 22e8d1a, in a clean checkout with the build folder of run clean-2 copied in:

.. code-block:: text

   make -j2 signoff NUM_CORES=8 RUN_NAME=release-1.1

Every release 1.0 stage printed clean-2's key and was reused, and ``make stage-record`` wrote the keys and the MD5
of every stage database, all equal to clean-2's (for example ``eco_hold/6_final.odb``
bc700f113462802b1df82c933ee6aa5a and key ``eco_hold 4efd818b4127854b``). Release 1.0's half ended

.. code-block:: text

   SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO's half synthesized the patched copy, proved its difference (``patch: 249 cells (225 gates, 24
registers), 38 pins rewired``, 279 matches proved and 12 rejected), applied it (96 gates in the sites of the gates
that they rebuild, 143 cells removed), repaired in four one-corner sessions and routed (0 violations, every routed
net with wires). On the extracted first pass, func setup at SS read -20.2 ps on ``u_rx_path.i4[15]`` (from -77.1 ps
in the previous attempt). The routed setup repair then crashed again, now in a threshold-voltage swap
(``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``), and the stage failed:

.. code-block:: text

   release 1.0 sign-off: passed
   release 1.1 sign-off and checks: failed

In a session of its own on the same routed database, the same repair with a plain ``global_route`` ahead of it ran
without a crash and read ``worst slack max 13.25`` after ``Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT``.
Commit cd1f4bf puts that global route into the routed setup pass. It has not run in a whole ECO stage yet.

Run release-1.1-finish
----------------------

To see where release 1.1 stands, the first pass's routed database (``eco_5_route.odb``) was taken by hand through
the steps that follow the stage: ORFS ``do-6_report do-gds``, the ECO's timing sessions and netlist proof, ``make
views`` and ``make -k checks`` with release 1.1's variables, and ``signoff run signoff/pimc-eco.toml`` without
``--record``. The ECO's own sessions read:

.. code-block:: text

   func fast setup 286.15 hold 4.85 setup_misses 0 hold_misses 0
   func slow setup -20.23 hold 24.70 setup_misses 2 hold_misses 0
   shift fast setup 6504.67 hold 3.89 setup_misses 0 hold_misses 0 port_hold 3.89 ring_in_data[11]
   shift slow setup 6363.07 hold 11.34 setup_misses 0 hold_misses 0 port_hold 11.34 ring_in_data[11]
   netlist_diff: pass, every register, macro and port proved equal, scan ports aside (8 scan outputs differ)

Sign-off:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 30 pins over; worst eco_168051/A1 0.3556 ns (at most 0.32), eco_168055/A1 0.3555 ns
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.020228 ns (at least 0), u_rx_path.i3[1]$_DFF_P_/QN to u_rx_path.i4[15]$_DFF_P_/D;
           2 of 12973 endpoints miss, by 0.03141 ns in all
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pimc-eco: run once with --record, and commit it
   figures: synth_cells=87745 cell_area_um2=11178 wire_length_um=4.4135e+05 power_mw=75.68
            setup_slack_ns=-0.020228 hold_slack_ns=0.003888 cells_added=255 cells_removed=143 cells_resized=0
            cells_moved=0 nets_rerouted=2986
   SIGNOFF FAIL pimc-eco (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock,
   antenna, rebuilt, levels, faults

The slew misses are on the new select of the rank 4 sum bits (``eco_092508``, 36 pins over about 30 um), which the
patch's synthesis gives without the buffers that repair gave the net it replaces. The record error follows from
running without ``--record``. Every project check passed on this database: four-state reset 4 of 4, reset sweep
703 of 703 (seed 20261225), floorplan, clock trees and crossings (1,589 endpoints, worst crossing skew 64.3 ps),
SLVT 15.29%, scan flush on 8 chains (6,161 flops), latencies, and the read-back of the views.

The three misses stand in ``signoff/pending``. After the run the routed slow pass gained a slew repair of the
ECO's own nets ahead of setup repair. In one session on this database it put 2 buffers on the select net
(``Inserted 2 buffers in 1 nets``) and read ``worst slack max 10.60`` after three threshold-voltage swaps, with the
two new nets unwired. The next run is ``make -j2 signoff`` with both changes, then the release run.

Run eco-tail
------------

Commits cd1f4bf and 748e7b2 change only code that runs in the routed passes of the ECO stage (with
``PIMC_ECO_FIX`` set), so the first pass's routed database of run release-1.1 stands for the first pass of later
commits. To see the routed passes before an empty-build run, the clone of run release-1.1 was brought to commit
d8066d8, whose ECO scripts are those of cd24fde, and the stage's commands from ``setup and hold, func at slow,
routed`` to the final report and GDS were run on that database, then the ECO's four timing sessions, then
``signoff run signoff/pimc-eco.toml --only slack,electrical,frozen``, from 13:12 to 13:49. The routed slow pass
read:

.. code-block:: text

   ECO before:
   worst slack max -20.23
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   ECO: 2 cells added at slow in func mode
   ECO after:
   worst slack max 10.60

The fast func and slow shift passes added nothing, and the fast shift pass added 3 buffers ahead of the ring
inputs under the port margin (``ring_in_data[11]`` read 3.89 ps). The route took up 205 nets of the ECO and of 90
neighbours, and every net routed again had wires. The ECO's timing sessions on the result:

.. code-block:: text

   func fast setup 286.38 hold 4.85 setup_misses 0 hold_misses 0
   func slow setup 4.67 hold 24.62 setup_misses 0 hold_misses 0
   shift fast setup 6505.56 hold 4.85 setup_misses 0 hold_misses 0 port_hold 5.48 ring_in_data[12]
   shift slow setup 6364.20 hold 12.59 setup_misses 0 hold_misses 0 port_hold 12.59 ring_in_data[12]

Sign-off agreed: ``setup_slack_ns=0.004665 hold_slack_ns=0.00485``, the ring input hold in shift mode 5.5 ps at
FF and 12.6 ps at SS on ``ring_in_data[12]``, no slew over its limit, and ``frozen`` passed 7 of 7 with
``cells_added=260 cells_removed=143 cells_resized=0 cells_moved=0 nets_rerouted=3035``. Slack and electrical failed
only on their pending rows (``nothing fails under the pending row ... remove the row``), so commit cd24fde removes
the rows of release 1.1, and that commit is the one of the empty-build run.

Run clean-3
-----------

The repository was cloned at commit cd24fde into an empty folder, ``build/`` was linked to an empty folder, and

.. code-block:: text

   make -j2 signoff NUM_CORES=8 RUN_NAME=clean-3

ran from 13:50:53 to 17:40:17 (13,764 s) with sign-off 1.6d and returned 0. An earlier start at commit d8066d8
stopped at once: under ``-j2`` the flow's own make ran ORFS's canonicalization and synthesis side by side, and
synthesis found no input. Commit f2ba6eb runs the flow's targets one at a time; the two halves of ``make signoff``
still run side by side.

Each release 1.0 stage printed the key of run clean-2 and ran anew:

=============== ========== =========================================================================
Stage           Time (s)   Result
=============== ========== =========================================================================
synth           298        88,300 cells
floorplan       122
global_place    366
place           240
cts             685
route           3,186
final           334
eco             1,571
eco_hold        1,498      key 4efd818b4127854b, ``eco_hold/6_final.odb`` bc700f113462802b1df82c933ee6aa5a
=============== ========== =========================================================================

``make stage-record`` wrote every key and the MD5 of every stage database. All equal run clean-2's except the
global route's intermediate ``base/5_1_grt.odb`` (5b602bed0cfa6ad27edbbeab6badc9cf here, a6a3cf6f4f13e176b11442f4ac12d400
in clean-2); the detailed route made from it, ``base/5_2_route.odb``, is byte-identical, as is every later
database. The cause of the difference in the intermediate database was not traced. Release 1.0's half then ended,
at 16:20:

.. code-block:: text

   figures: bench_rx_msps=491.63 bench_rx_latency=6 bench_tx_latency=20 synth_cells=88300 die_area_um2=33001
            core_area_um2=31332 cell_area_um2=11161 wire_length_um=4.387e+05 power_mw=75.653 period_ns=0.9042
            setup_slack_ns=0.0139 hold_slack_ns=0.001461 timed_endpoints=25970 exceptions=24
            excepted_endpoints=2126 max_delays_ns=16.329
   SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.1's half synthesized the patched copy (236 s), proved its difference in 42 s (``patch: 249 cells (225
gates, 24 registers), 38 pins rewired, 0 registers removed``) and ran the ECO stage in 3,519 s. Its first pass and
its routed passes wrote databases equal by MD5 to those of run eco-tail (``eco_1_apply``, ``eco_5_route``,
``eco_6_func_slow``, ``eco_9_shift_fast`` and ``6_final.odb``), so the figures of eco-tail above are this run's
too. The views took 5 min, the ECO's timing sessions and netlist proof 286 s:

.. code-block:: text

   func fast setup 286.38 hold 4.85 setup_misses 0 hold_misses 0
   func slow setup 4.67 hold 24.62 setup_misses 0 hold_misses 0
   shift fast setup 6505.56 hold 4.85 setup_misses 0 hold_misses 0 port_hold 5.48 ring_in_data[12]
   shift slow setup 6364.20 hold 12.59 setup_misses 0 hold_misses 0 port_hold 12.59 ring_in_data[12]

``signoff run signoff/pimc-eco.toml --record`` ran from 17:23 to 17:37:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 272 s
           note: placement: frozen.except allows 143 changes
           note: clock_tree: frozen.except allows 24 changes
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_rx_msps=491.63 bench_rx_latency=6 bench_tx_latency=20 synth_cells=87745 die_area_um2=33001
            core_area_um2=31332 cell_area_um2=11178 wire_length_um=4.4138e+05 power_mw=75.683 period_ns=0.9042
            setup_slack_ns=0.004665 hold_slack_ns=0.00485 timed_endpoints=26066 exceptions=24
            excepted_endpoints=2158 max_delays_ns=16.329
   SIGNOFF PASS pimc-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check's figures in ``report.json`` are ``cells_added=260 cells_removed=143 cells_resized=0
cells_moved=0 nets_rerouted=3035``. The 260 cells are the patch's 225 gates and 24 flip-flops, 2 buffers that the
routed pass put on the new select net for slew, 5 buffers ahead of ring inputs and 4 other hold buffers. The lock
check is not applicable in a clone outside the project's folder. ``make -k checks`` with release 1.1's variables
then passed every project check:

.. code-block:: text

   reset_x: 4 passed, 0 failed
   reset_sweep: 703 cases, 703 passed, 0 failed (seed 20261225)
   check_floorplan: all passed
   worst register crossing skew 64.0 ps (1,589 register endpoints)
   PASS: clock trees and crossings
   SLVT 13556 of 88657 standard-cell instances, 15.29% (limit 28%)
   scan_flush: pass (8 chains, 6,161 flops: 596, 670, 665, 789, 797, 788, 926, 930)
   check_latency: pass
   PASS: views read back at the top

and the run ended

.. code-block:: text

   release 1.0 sign-off: passed
   release 1.1 sign-off and checks: passed

The layout pictures in ``doc/images`` were drawn from this run's ECO database with the commands of ``make picture``.

Run release-1.1b
----------------

In the same clone, ``signoff run signoff/pimc-eco.toml --release --out build/signoff/release-1.1`` ran every check
on the ECO database of clean-3, from 17:37:05 to 17:50:44, while ``make -k checks`` of clean-3 finished:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 195 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  frozen       7 of 7 items passed, 264 s
   PASS  rtl          7 of 7 items passed, 807 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_rx_msps=491.63 bench_rx_latency=6 bench_tx_latency=20 synth_cells=87745 die_area_um2=33001
            core_area_um2=31332 cell_area_um2=11178 wire_length_um=4.4138e+05 power_mw=75.683 period_ns=0.9042
            setup_slack_ns=0.004665 hold_slack_ns=0.00485 timed_endpoints=26066 exceptions=24
            excepted_endpoints=2158 max_delays_ns=16.329
   SIGNOFF PASS pimc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` as clean-3 had written it. The pending row
``master_table_power``, whose reason starts with ``tool:``, stood in the release. The lock check is not applicable in
a clone outside the project's folder; ``signoff run signoff/pimc-eco.toml --only lock`` in the project's own
checkout passed 1 of 1.

Release 1.2
===========

Release 1.2 lays release 1.1's function out again from RTL for lower standard-cell power, on release 1.1's outline
and pins. Commit a001aa5 folds release 1.1's patch (``eco/release-1.1.patch`` at commit cd24fde) into the sources,
so the specification, interface, model, RTL, bench, reset sweep and ``design.json`` carry the canceller bypass. The
patch leaves the make path with it: ``eco/eco.mk`` now takes a named patch for a next ECO and has none, and
``signoff/pimc-eco.toml`` is gone. Releases 1.0 and 1.1 rebuild from their commits (README).

Run baseline
------------

The repository was cloned at commit a001aa5, ``build/`` was linked to an empty folder, and ``make signoff
NUM_CORES=8 RUN_NAME=baseline`` ran release 1.0's flow unchanged on the folded sources. The run was stopped once
after its route stage and started again, so that another run could use the memory for its own routing. The
restarted make found every finished stage by its key and ran the rest.

=============== ========== =========================================================================
stage           seconds    result
=============== ========== =========================================================================
synth           254        87,745 cells
floorplan       116        core 260.172 x 118.260 um, solved from the netlist's area
global_place    393
place           248
cts             921        5,795 and 36 hold buffers in the repair after the tree
route           3,512
final           287        run again after the stop, same key
eco             1,604      slow pass
eco_hold        1,634      fast pass, final database
views, checks              hand-off views, ``signoff run --record`` and ``make -k checks``
=============== ========== =========================================================================

Sign-off ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 194 s
   PASS  power        4 of 4 items passed, 595 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_rx_msps=491.63 bench_rx_latency=6 bench_tx_latency=20 synth_cells=87745 die_area_um2=32711
            core_area_um2=31050 cell_area_um2=11172 wire_length_um=4.5105e+05 power_mw=75.592 period_ns=0.9042
            setup_slack_ns=0.008716 hold_slack_ns=0.005551 timed_endpoints=26066 exceptions=24
            excepted_endpoints=2158 max_delays_ns=16.329
   SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The four-state reset (4 of 4), reset sweep (703 of 703), floorplan, SLVT share (11.40%), scan flush (6,161 flops on
8 chains), latency and views checks passed. ``make check-clocks`` failed:

.. code-block:: text

   worst register crossing skew 69.6 ps
   MISS SS clk_dp: skew 105.7 ps over 80 ps
   MISS SS clk_d4: skew 105.7 ps over 80 ps
   FAIL: 2 clock targets missed

One sink, u_engine.wr_data[32], arrives at 221.6 ps at SS, 27 ps before any other of clk_dp and 34 ps before the
next of clk_d4. It read 108 ps of slew at the tree stage, the worst of the block, and the slow repair pass split
its leaf. The shift-mode ring inputs, timed one corner a session as sign-off times them, held +9.46 ps at FF and
+20.39 ps at SS (ring_in_data[1]). Its power breakdown opens ``runs/power.rst``.

The die came out at 264.492 x 122.580 um instead of release 1.1's 266.868 x 123.660 um, because the floorplan
solved the core from the folded netlist's area for 54% starting utilization. Commit a9dcd74 keeps release 1.1's
core instead, so the pins and outline stay those of ``constraints/pimc_pins.tsv``.

Run release-1.2 (not finished)
------------------------------

The repository was cloned at commit a9dcd74 and ``make signoff NUM_CORES=8 RUN_NAME=release-1.2`` was started at
22:29:10, with ``build/`` linked to the folder in which the same sources had been synthesized before (same content
key, so synthesis was not run again). The run had not finished when this record was written.

=============== ========== =========================================================================
stage           seconds    result
=============== ========== =========================================================================
synth           277        unchanged key, made in the same folder from the same sources
floorplan       134        core 262.548 x 119.340 um, die 266.868 x 123.660 um, 52.9% starting
global_place    346
place           253
cts             980        leaf changes along the chains 3,046 to 327, 8,042 and 47 hold buffers
route           3,869
final           393
eco             5,248      slow pass: setup -4.37 to +21.07 ps before routing, 83 cells changed, 9
                           clock leaves split; its detailed routing stopped on DRT-1231 and the pass
                           routed every signal net again from its guide, after which it read setup
                           +54.06 ps and hold -9.81 ps on global-route parasitics
eco_hold        running    fast pass: hold -4.82 to +5.63 ps before routing, 7 cells changed; its
                           detailed routing stopped on DRT-1231 at a pin of
                           u_tap_delay.g_term[0].g_branch[3].history[53] and it routed every net again
=============== ========== =========================================================================

The stages after it (vt_swap, shift_hold, views, sign-off and checks) have not run. Run baseline's two
repair passes routed their changes without DRT-1231. Each fallback to routing every net costs about 45 minutes,
so the repair passes should first destroy and route again only the nets at the pins without access, and route
every net only if that fails. A checkout of a9dcd74 with the same build folder resumes at the first stage without
a key, eco_hold here, since a stopped stage writes no key.

The run was not resumed: its build folder was gone in the next session, and main moved on to the fixed RTL. Run
defect-fix (``runs/defects.rst``) tried the narrower rerouting suggested above, and it did not work.

Runs at the tree stage
----------------------

These runs judged the measures before any routing (``runs/power.rst``). Runs cts-leaf8 and cts-leaf6 started from
run baseline's placement with the baseline's scripts and only the leaf buffer changed. Runs cts-gates and cts-all
ran from synthesis on the release 1.2 RTL before commit 77a4af1, whose term history was an unpacked array (the
four-state simulation could not elaborate it), with the gate-query scripts alone and with every tree measure.
Their netlist differs from release 1.2's, so they compare with each other and with the baseline at the tree stage
only, and none was routed.
