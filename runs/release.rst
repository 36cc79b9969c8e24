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

============== ========== =====================================================================
Stage          Time (s)   Result
============== ========== =====================================================================
synth          264        88,300 cells
floorplan      107
global_place   321
place          215        setup -71.2 ps after detailed placement
cts            624
route          2,823      0 overflow, setup +9.0 ps at global route, 0 violations after 5 passes
final          287        setup +10.09 ps at SS in the final report
eco            1,524      slow pass: 5 clock leaves split, 15 setup endpoints under 20 ps repaired by
                          29 resizes, 37 cells changed, 1,107 nets routed again; setup +13.90 ps
eco_hold       1,455      fast pass: 1 clock leaf split, 3 hold buffers, 5 cells changed, 203 nets
                          routed again
views, sign-off 1,032     views, ``signoff run --record`` and ``make -k checks``
and checks
total          8,652
============== ========== =====================================================================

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
