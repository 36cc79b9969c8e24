Timer correlation with sign-off
===============================

The flow's ECO stage times the routed block in one OpenROAD session with both corners loaded, while sign-off
times each mode and corner in a session of its own. This record compares the two on the final database of run
eco-hold (``build/flow/results/asap7/pimc/eco_hold``), on its ECO input (``base``, run route-r2) and on the ECO
result between them (``eco``, run eco-r2b), and derives the ECO margins from the differences. Sign-off figures
come from the confirming run on the final database (``build/signoff/confirm``) and from run signoff-route-r2 on
the base database (``build/signoff/probe_base``). Slacks are in ps.

How it was run
--------------

``scripts/correlate.tcl`` loads a database as ``flow/eco.tcl`` does: the ORFS asap7 lists ``SLOW_LIB_FILES``
and ``FAST_LIB_FILES`` read by ``read_liberty.tcl`` for each corner in ``CORNERS``, ``constraints/func.sdc``
with ``::clock_tree_built 1``, ``flow/setup.tcl``, the flow's ``6_final.spef`` by ``read_spef -corner`` for each
corner, and propagated clocks. It then reports each named path of a list with its terms, writes the worst slack
of every endpoint at each corner, applies the ECO's scan-input hold settings (scan_en at 1, the scan_in hold
exception lifted, the minimum input delay at the mean clk_dp arrival) and reports the scan paths. Given
``CORR_SIGNOFF``, it compares every endpoint with the ``sta.tsv`` of that sign-off run. It stops with an error
when a database, SPEF, path list, named path or sign-off table is missing. Options select a sign-off SPEF
(``CORR_SPEF_SLOW``, ``CORR_SPEF_FAST``), another SDC (``CORR_SDC``), sign-off's order of reading (SPEF, SDC,
SPEF again, ``CORR_SPEF_FIRST``) and sign-off's Liberty copies (``CORR_LIBERTY_ROOT``). A path list has one
path a line, with tab-separated label, mode (``func``, or ``scan`` for the scan-input settings), check (``max``
or ``min``), corner, startpoint and endpoint, the last two as sign-off's ``sta.tsv`` names them.

A run is started from the project root with the variables of a flow session set, for example:

.. code-block:: text

   CORNERS="slow fast" SLOW_LIB_FILES=... FAST_LIB_FILES=... SCRIPTS_DIR=/opt/orfs/flow/scripts \
   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 LAYER_PARASITICS_FILE=flow/setup.tcl \
   PIMC_FUNC_SDC=constraints/func.sdc REPORTS_DIR=... RESULTS_DIR=... LOG_DIR=... \
   CORR_INPUT=build/flow/results/asap7/pimc/eco_hold CORR_PATHS=paths.tsv CORR_OUT=build/corr2/final_b \
   CORR_SIGNOFF=build/signoff/confirm openroad -no_init -threads 4 -exit scripts/correlate.tcl

The lists of libraries were taken from ORFS with ``make print-SLOW_LIB_FILES`` and ``print-FAST_LIB_FILES`` on
``flow/config.mk``. The path lists were cut from sign-off's ``sta.tsv`` (the worst ten of each check) and kept
with the runs. Each session took two to three minutes and at most 3.5 GB on 4 threads. The runs, each in a
folder of ``build/corr2``:

=================== ========= ========== ================= ===========================================
Run                 Database  Corners    SPEF              Constraints
=================== ========= ========== ================= ===========================================
final_b, final_b_v  eco_hold  slow fast  flow              func, SDC then SPEF, as flow/eco.tcl (b)
final_c_slow        eco_hold  slow       flow              as final_b, one corner (c)
final_c_fast        eco_hold  fast       flow              as final_b, one corner (c)
final_d             eco_hold  slow fast  sign-off SS, FF   as final_b (d)
final_c_slow_first  eco_hold  slow       flow              SPEF, SDC, SPEF again, as sign-off
final_c_fast_first  eco_hold  fast       flow              as final_c_slow_first
final_ff_v          eco_hold  fast       flow              as final_c_slow_first
final_b_first       eco_hold  slow fast  flow              as final_c_slow_first
final_shift_c       eco_hold  fast       flow              shift, SDC then SPEF, ORFS Liberty
final_shift_lib     eco_hold  fast       flow              shift, SPEF first, sign-off's Liberty copies
eco_b               eco       slow fast  flow              as final_b
base_b, base_b2     base      slow fast  flow              as final_b
base_shift_lib      base      fast       flow              as final_shift_lib
=================== ========= ========== ================= ===========================================

Small probes in the same folder timed the SRAM read paths with and without the SRAM derates (sram_b, sram_c),
one hold path through each output edge of its launch flop (slew_b, slew_c), and the fanout of the worst setup
paths (fanout_c).

Sign-off reproduced
-------------------

Sign-off's own STA script (``timing/func/SS/sta.tcl``) reads one corner's Liberty, the database and its SPEF,
sources the SDC, reads the SPEF again and propagates the clocks. It sets on-chip variation, enables recovery,
removal and gated-clock checks, and leaves CRPR on, as OpenSTA does by default. Derates and uncertainty come from
the same SDC as in the flow. Its SEQ libraries are copies in which the ``when`` condition of the ICG clock arcs
is removed. Its extracted SPEF files are the flow's own: ``SS.spef``, ``TT.spef`` and ``FF.spef`` of the
confirming run differ from ``eco_hold/6_final.spef`` only in the date line, and the base run's likewise.

A one-corner session that reads as sign-off does gives sign-off's slack at every endpoint:

.. code-block:: text

   correlate: slow max against sign-off: slow max 12985 12985 0.10 0.10 0.000 0.000 0.000
   correlate: slow min against sign-off: slow min 12959 12959 30.05 30.05 0.000 0.000 0.000
   correlate: fast max against sign-off: fast max 12985 12985 282.80 282.80 0.000 0.000 0.000
   correlate: fast min against sign-off: fast min 12959 12959 6.14 6.14 0.000 0.000 0.000

(runs final_c_slow_first and final_ff_v: endpoints, matched, worst slack in the run and in sign-off,
then mean, least and greatest difference). With ``constraints/shift.sdc`` and sign-off's Liberty copies, runs
final_shift_lib and base_shift_lib match sign-off's shift mode at FF at all 12,985 setup and 12,455 hold
endpoints, including the base database's -3.52 ps, and
at SS the same holds (Shift mode at SS and FF, below). Every difference below therefore comes from how the flow
loads the block, not from the timer.

Named paths
-----------

The five worst setup endpoints in func at SS and the five worst hold endpoints at FF by sign-off, the worst
scan_in hold path in shift at FF, and one path of each class that differs. Columns (b), (c) and (d) are the
ECO session's load with both corners, with one corner, and with both corners on sign-off's SPEF files.
Column (a) is sign-off.

==== ============================================================= ====== ======== ====== ====== ====== =========
Path Startpoint to endpoint                                        Check  (a)      (b)    (c)    (d)    (b) - (a)
==== ============================================================= ====== ======== ====== ====== ====== =========
s01  g_mac[1] x_q[9] to imag_high_sum[6]/D                         SS     0.10     0.1    0.1    0.1    0.0
s02  g_mac[1] x_q[9] to imag_high_sum[7]/D                         SS     2.41     2.4    2.4    2.4    0.0
s03  g_mac[2] x_q[3] to imag_low_sum[18]/D                         SS     7.14     7.1    7.1    7.1    0.0
s04  g_mac[1] x_q[9] to imag_high_carry[7]/D                       SS     7.72     7.7    7.7    7.7    0.0
s05  g_mac[1] x_q[9] to imag_high_sum[8]/D                         SS     8.30     8.3    8.3    8.3    0.0
h01  u_sync_ring_reset.stage1 to set_fcw0[16]/SI                   FF     6.14     6.1    6.1    6.1    0.0
h02  tbl_wdata[15] to u_sync_tbl_req.q/SI                          FF     7.50     7.5    7.5    7.5    0.0
h03  mixer accumulator[3][23] to tap_branch[0]/SI                  FF     8.76     8.8    8.8    8.8    0.0
h04  tbl_wdata[3] to tbl_wdata[19]/SI                              FF     8.78     8.8    8.8    8.8    0.0
h05  tbl_wdata[2] to master table SRAM wd_in[2]                    FF     10.10    10.1   10.1   10.1   0.0
c01  scan_in[7] to u_sync_rst_dp.stage1/SI (shift)                 FF     25.89    24.7   24.6   24.7   -1.2
c03  scan_in[2] to u_meter_be.taken_q[2]/SI (shift)                FF     66.58    23.95  65.3   23.95  -42.6
r01  live table SRAM clk to g_mac[2] c_q[14]/D                     SS     443.4    434.2  443.4  434.2  -9.2
o02  set_fcw1[12] to held_snapshot_settings[86]/D                  FF     63.6     17.4   63.6   17.4   -46.2
o01  g_mac[2] imag_low_carry[9] to imag_sum[9]/D                   FF     48.01    50.7   48.0   50.7   +2.7
p01  tx_a_i[6] to port_word[54]/D                                  FF     31.37    41.2   41.2   41.2   +9.8
p02  rx_out_q[12] register to port rx_out_q[12]                    SS     118.41   131.8  131.8  131.8  +13.3
==== ============================================================= ====== ======== ====== ====== ====== =========

Sign-off's figures are from ``sta.tsv`` of run confirm (shift for c01 and c03). r01 and o02 are not the worst path of
their endpoint, so their sign-off figure is that of run final_c_slow_first or final_c_fast_first, which equals
sign-off at every endpoint. For c01 and c03, (b) to (d) use the ECO's scan-input settings on the func SDC, as the
ECO repairs them. c03 is the worst scan_in hold path in the ECO's own view (b). Paths s06 to s10 and h06 to h10 (below) also agree to 0.0 ps in (b), (c) and (d).

Classes of difference
~~~~~~~~~~~~~~~~~~~~~

==================================== =================================================================== ====================
Class                                Where it acts                                                       (b) - (a), ps
==================================== =================================================================== ====================
parasitics source and extraction     nowhere, since the SPEF files are the same (final_d equals final_b) 0
SRAM derates                         SRAM arcs, derated alike in both timers                             0
divided clock latency, two corners   late clock at FF up to the dividers, where CRPR cannot return it    o02 -41.4, c03 -41.4
CRPR                                 crossings whose common point lies ahead of the dividers             r01 -9.2, o02 -4.7
uncertainty                          27 ps setup and 8 ps hold on clk_dp in every session                0
slew propagation, two corners        non-unate XOR arcs at FF that take the other output edge            o01 +2.7
port budget reference                register picked by at_mean_arrival before the SPEF is read          p01 +9.8, p02 +13.3
                                                                                                         c01 -1.2
==================================== =================================================================== ====================

The named worst paths read the same in every session. On the hold paths within one divided tree (h01 to h08 and h10, clk_d2 and clk_d4)
the two-corner session puts the capture clock 41.4 to 44.2 ps later at FF than the one-corner session, because
with several corners a divided clock takes the slow corner's latency up to its divider. The common point of
launch and capture lies behind the divider there, so CRPR returns exactly that amount (-60.6 ps against -16.5 ps
on h01) and the slack is unchanged. Where launch and capture part ahead of the dividers, the credit is missing.
o02 crosses from clk_d2 to clk_d4 and loses 41.4 ps of late capture and 4.7 ps of CRPR. c03 starts at a port,
where there is no common clock path at all, and its clk_d4 capture flop takes the full 41.4 ps. r01, a live-table read
on clk_d2 into a clk_dp MAC register, keeps its latencies but gets no CRPR credit for the shared root buffer
(0 against 9.2 ps).

The SRAM derates act in both timers alike. In the two-corner session ``get_lib_cells */fakeram*`` returns the
four library cells of both corners, and r01 gains 10.9 ps in both sessions when the SRAMs are derated by 5%
instead of 10% (434.2 to 445.1 in sram_b, 443.4 to 454.3 in sram_c).

On o01 the two-corner session reports the path through the falling output of XOR2x2 ``_149187_`` (22.4 ps),
where the one-corner session reports the rising output (19.0 ps) with the same clocks and arrivals at the flop.
That is the only way found in which the two-corner session reads a register path optimistically, by up to
2.7 ps on 27 endpoints within 50 ps of the hold limit.

The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is read. The ECO
session reads the SDC before the SPEF, so it chooses without wire parasitics (u_fir.g_mac[1].u_mac.c_q[3] for
clk_dp, where sign-off chooses u_fir.g_mac[0].u_mac.c_q[11] at FF and u_rx_path.i5[13] at SS). Every clk_dp
port path then moves by the same amount: 9.8 ps at FF and 13.3 ps at SS, optimistic for input hold and output
setup. The ring ports move by 3.0 ps at FF and 3.7 to 4.7 ps at SS. Reading the SPEF before the SDC removes the
class in both the one-corner and the two-corner session (final_c_fast_first, final_b_first). For c01 the ECO
counts scan_in from the func mode's mean clk_dp register, 1.3 ps earlier than shift mode's, which is pessimistic.

One further class appears only in the shift mode. With the stock ICG Liberty, an ICG whose test enable is held
at 1 passes no clock edge, so the shift SDC's generated clocks on the gate outputs start without the latency up
to the gate. Run final_shift_c then reads paths into gated registers up to 51.4 ps off, and sign-off's Liberty
copies remove that (final_shift_lib). The ECO times the scan inputs on the func SDC, where the gates pass
clocks, so it does not meet this class.

Every endpoint
~~~~~~~~~~~~~~

Worst slack of each endpoint pin against sign-off's, final database:

=================== ============ ========= ========== =============== ============================
Run                 Check        Endpoints Over 0.5   Range           Within 50 ps at sign-off
=================== ============ ========= ========== =============== ============================
final_b             setup SS     12,985    2,234      -47.2 to +13.3  178, none off
final_b             hold SS      12,959    1,368      -47.2 to +10.8  2,543, none off
final_b             hold FF      12,959    2,134      -48.8 to +9.8   8,912, 434 off, -31.6 to +9.8
final_c_slow        setup SS     12,985    173        -13.3 to +13.3  178, none off
final_c_fast        hold FF      12,959    170        -9.8 to +9.8    8,912, 118 off (ports)
final_b_first       hold FF      12,959    1,964      -48.8 to +6.9   8,912, 316 off, -31.6 to +2.7
final_c_fast_first  hold FF      12,959    0          0               exact
final_shift_c       hold FF      12,455    1,158      -51.4 to +50.9  8,794, 221 off
final_shift_lib     hold FF      12,455    0          0               exact
=================== ============ ========= ========== =============== ============================

The two-corner session is pessimistic on hold at both corners by up to 48.8 ps, where launch and capture part
ahead of the dividers: the ring's crossings from clk_d2 to clk_d4 (u_ring.held_snapshot_*), the tap histories
into the MAC x registers (clk_d2 to clk_dp), the SRAM write ports and the meter. It reads SS hold as
+12.03 ps, where sign-off reads +30.05 ps. On setup at SS it agrees exactly within 50 ps of the limit.

The base database and the ECO's own changes
-------------------------------------------

On its input the ECO session read what sign-off read, apart from the scan_in paths, where its scan settings are
1.7 ps pessimistic on the same worst path. On the final database its worst scan_in path is c03, which sign-off
reads 42.6 ps better. The setup loss from base to final is the same in both readings:

================================ ================== ================== ============
Reading, worst slack             base               final              change
================================ ================== ================== ============
sign-off setup, func SS          +11.751            +0.096             -11.655
ECO session setup, func SS       +11.75 (base_b)    +0.10 (final_b)    -11.65
sign-off hold, func FF           +6.266             +6.144             -0.12
ECO session hold, func FF        +6.27 (base_b)     +6.14 (final_b)    -0.13
sign-off scan_in hold, shift FF  -3.523             +25.893            +29.42
ECO scan settings, scan_in hold  -5.2 (base_b)      +23.95 (final_b_v) +29.2
================================ ================== ================== ============

Under a 15 ps hold margin at either corner, the two-corner session finds 1,106 endpoints on base and sign-off
1,077. The ECO stage itself reported 1,151 after splitting seven clock leaves:

.. code-block:: text

   ECO before:
   wns max 0.00
   worst slack min 6.27
   [INFO RSZ-0046] Found 1151 endpoints with hold violations.
       final |       0 |    1182 |            0 |    +0.5% |  15.001 |   0.000 | u_ring.clear_seen$_SDFF_PP0_/SI

After repair the ECO legalized 1,202 cells and routed 20,326 nets again. It had no parasitics of its own for the
nets that it created or changed (``EST-0027 no estimated parasitics. Using wire load models``), so it timed
the split leaves and the new buffers without their new wiring. What it read as met then moved:

============================================== ====== ========= ====== ===========================================
Path                                           base   ECO view  eco    cause
============================================== ====== ========= ====== ===========================================
s01 x_q[9] to imag_high_sum[6], setup SS       +15.3  over 10   +0.1   capture clock 9.5 ps earlier, launch 8.5 later
e01 tbl_wdata[15] to dither wd_in[15], hold FF +18.4  over 15   -0.2   launch clock 14.7 ps earlier, data 3.8 shorter
h01 stage1 to set_fcw0[16]/SI, hold FF         +13.5  over 15   +6.07  no buffer of its own, at least 8.9 ps lost
============================================== ====== ========= ====== ===========================================

(base_b, base_b2 and eco_b, two corners, which on these paths equal sign-off.) On s01 the capture flop sits on
clknet_leaf_59_clk_dp, one of the split leaves. Its half now reaches the pin in 0.8 ps instead of 18.4 ps, while
its buffer is 6.1 ps slower. The launch leaf clknet_leaf_58_clk_dp, on the same branch buffer, became 6.4 ps
slower, the setup time grew by 4.2 ps with the new clock slew, and the data path became 6.8 ps faster, for
15.2 ps in all. On e01 the launch flop is on the split clknet_leaf_0_clk_d4, whose pin wire fell from 13.2 to
1.8 ps. The hold pass on the fast corner alone (eco_hold), which split nothing, moved h01 by +0.08 ps only.

Recommended ECO margins
-----------------------

=================== ======= ======= ============================================================================
Session             Margin  Value   Reason
=================== ======= ======= ============================================================================
slow corner         setup   20 ps   The slow view equals sign-off on every register path within 50 ps of the
                                    limit. The ECO's own leaf splits and routes then took 15.2 ps from the worst
                                    path after repair (11.65 ps of WNS), and 20 ps covers that with about 5 ps
                                    for nets that the session times without wiring. Output setup is read 13.3 ps
                                    optimistic, but rx_out has 118.4 ps.
slow corner         hold    0 ps    Sign-off reads +30.05 ps at SS, and a slow-only view reads SS hold exactly on
                                    register paths. With both corners loaded, as now, this session reads FF hold
                                    up to 31.6 ps pessimistic near the limit, so FF hold is better left to the
                                    fast session.
fast corner         hold    10 ps   The fast view equals sign-off on register paths. It reads west-edge input
                                    hold 9.8 ps optimistic while the SDC is read before the SPEF, and the worst
                                    such input has 17.35 ps, so 10 ps keeps a repaired input at 0.2 ps or more
                                    in sign-off. In the hold pass of eco-hold, which edited no clock, the worst
                                    endpoint h01 moved by +0.08 ps.
fast corner         setup   0 ps    Setup at FF has 282.8 ps, so the fast session has nothing to repair there.
                                    It cannot see SS setup, which is read again after the pass (it stayed at
                                    +0.096 ps through eco-hold).
=================== ======= ======= ============================================================================

Two changes would shrink the margins. Reading the SPEF before the SDC in the ECO session removes the port class
(final_b_first). Splitting clock leaves in a pass of its own, followed by extraction, lets the repair see the new
clock arrivals, which moved two paths by 15.2 and 18.6 ps here.

Margins in the flow
~~~~~~~~~~~~~~~~~~~

From commit 781aea6 the ECO runs as two passes of one corner each, and each reads the SPEF before and after the
SDC, as sign-off does. That removes the port-budget class, so the fast pass needs no cover for the 9.8 ps of
west-edge input hold, and its hold margin is 5 ps, the cover for the nets that it routes again around its buffers
(+0.08 ps on h01 in eco-hold). The slow pass keeps the 20 ps setup margin and 0 ps of hold, and its hold repair
is bounded by the same setup margin. The margins and their reasons stand with ``ECO_SLOW_SETTINGS`` and
``ECO_FAST_SETTINGS`` in the Makefile.

Worst paths at sign-off
-----------------------

Setup in func at SS, run confirm. Every path is on clk_dp at both ends, inside one multiply-accumulate unit, from
an input register of the multiplier (sample x or coefficient c) to a partial-sum register. The limiting stage is
the largest delay on the path.

== ========================== ============================ ====== =================================================
#  Startpoint                 Endpoint                     Slack  Limiting stage
== ========================== ============================ ====== =================================================
1  g_mac[1] x_q[9]            g_mac[1] imag_high_sum[6]    +0.10  place13053 BUFx2_ASAP7_75t_SL, 20 loads, 113.2 ps
2  g_mac[1] x_q[9]            g_mac[1] imag_high_sum[7]    +2.41  place13053, 113.2 ps
3  g_mac[2] x_q[3]            g_mac[2] imag_low_sum[18]    +7.14  _136092_ OA21x2, 126.0 ps, after a 66-load net (101 ps slew)
4  g_mac[1] x_q[9]            g_mac[1] imag_high_carry[7]  +7.72  place13053, 113.2 ps
5  g_mac[1] x_q[9]            g_mac[1] imag_high_sum[8]    +8.30  place13053, 113.2 ps
6  g_mac[2] x_i[11]           g_mac[2] real_high_sum[8]    +12.64 x_i[11] clock to QN, 79.7 ps, then 101 loads on place12917
7  g_mac[1] x_q[9]            g_mac[1] real_high_sum[19]   +15.93 _115724_ NAND2x2, 80.6 ps, after the 69-load place13054
8  g_mac[0] c_q[5]            g_mac[0] real_high_sum[10]   +16.20 _130394_ OA21x2, 122.6 ps, after a 46-load net
9  g_mac[2] x_i[9]            g_mac[2] real_high_sum[16]   +17.28 place12890 BUFx6f_ASAP7_75t_SL, 42 loads, 95.8 ps
10 g_mac[1] x_q[9]            g_mac[1] real_high_carry[11] +17.43 x_q[9] clock to QN, 79.9 ps
== ========================== ============================ ====== =================================================

The worst path of each other class is well clear: adder tree (g_mac[1] imag_sum[4] to level2_imag_round)
+26.7 ps, RX path (est_i[0] to u_rx_path.i4[15]) +38.6 ps, west-edge input (framer_idle) +175.6 ps, east-edge
output (rx_out_q[12]) +118.4 ps, and the live-table SRAM read into a MAC coefficient register (r01) +443.4 ps.

Hold in func at FF, run confirm (the shift mode's worst ten are the same paths):

== ================================= ================================= ====== ======= ===========================
#  Startpoint                        Endpoint                          Clock  Slack   Class
== ================================= ================================= ====== ======= ===========================
1  u_ring.u_sync_ring_reset.stage1   u_ring.set_fcw0[16]/SI            clk_d2 +6.14   scan hop
2  u_ring.tbl_wdata[15]              u_ring.u_sync_tbl_req.q/SI        clk_d4 +7.50   scan hop
3  u_mixer accumulator[3][23]        u_tap_delay.tap_branch[0]/SI      clk_d2 +8.76   scan hop
4  u_ring.tbl_wdata[3]               u_ring.tbl_wdata[19]/SI           clk_d4 +8.78   scan hop
5  u_ring.tbl_wdata[2]               master table SRAM wd_in[2]        clk_d4 +10.10  SRAM write data
6  u_mixer accumulator[0][18]        u_mixer accumulator[0][23]/SI     clk_d2 +10.29  scan hop
7  u_ring.tbl_wdata[3]               dither SRAM wd_in[3]              clk_d4 +10.47  SRAM write data
8  u_ring.tbl_wdata[15]              dither SRAM wd_in[15]             clk_d4 +10.49  SRAM write data
9  g_mac[1] real_high_carry[11]      g_mac[1] real_low_carry[18]/SI    clk_dp +10.83  scan hop
10 u_ring.tbl_wdata[21]              u_ring.serve[0]/SI                clk_d4 +11.05  scan hop
== ================================= ================================= ====== ======= ===========================

On the scan hops the data path is the launch flop's clock to QN alone (30.4 to 35.7 ps), and the capture clock
arrives 23.4 to 36.3 ps after the launch clock on the same tree, less the CRPR credit (9.2 to 17.7 ps). On the
SRAM write inputs the fakeram's own hold requirement of 50.0 ps is the largest term, with the SRAM clock 39.9 to
40.4 ps after the ring flop's and 91 ps of data path.

What to change next, by class:

- MAC multiply (setup): resize the fanout buffers of the multiplier input registers. place13053 (BUFx2 on 20
  loads) costs 113 ps, and the 46- to 101-load nets behind place12871, place12917 and place13403 give the next
  gate 78 to 101 ps of input slew. An ECO that splits a clock leaf should keep the capture flops of these sums at
  their old latency, since s01 lost 9.5 ps that way.
- Scan hops (hold): a delay buffer on the SI net. Shift setup has at least 6.36 ns at SS, and the func setup on
  these hops is a single flop-to-flop hop in a 904.2 ps period.
- SRAM write data (hold): one more delay cell on the tbl_wdata nets into the SRAMs, since the 50 ps requirement
  of the fakeram model dominates. These nets have ample setup slack.
- Ports: none needed now (west-edge inputs +17.35 ps or more in hold at FF, tx_a_i[12]), but the flow reads
  them up to 13.3 ps optimistic until the ECO reads the SPEF before the SDC.

No target was moved. Setup is judged at 0 ps with the specification's uncertainty (27 ps on clk_dp) and 5% OCV,
as in every run above.

Shift mode at SS and FF
-----------------------

The release 1.1 ECO times the shift mode (``constraints/shift.sdc``) at SS and FF in sessions of one corner. In
that mode every ICG has its test enable held at 1, and with the stock ASAP7 Liberty OpenSTA passes no clock edge
through such a gate. Sign-off reads the SEQ libraries through copies in which the ``when`` condition
``(ENA) + (!ENA * SE)`` of each ICG cell's falling clock arc is removed. ``eco/clock_gate_liberty.py`` writes the
same copies at run time, and they are never committed:

.. code-block:: text

   python3 eco/clock_gate_liberty.py OUTPUT_DIR SEQ_LIBERTY...

Each copy is written under ``OUTPUT_DIR`` followed by the resolved path of its source, as sign-off lays out its own
copies, so the folder can be given to ``correlate.tcl`` as ``CORR_LIBERTY_ROOT``. The script stops with an error
and writes nothing when an input is missing or has no such condition. From the nine SEQ files (LVT, RVT and SLVT at
SS, TT and FF) it removed 10 conditions in each, one for each ICG cell, and ``diff -r`` found its folder identical
to the ``liberty`` folder of the sign-off run below. Given ``fakeram7_256x32.lib`` it failed with ``no ICG clock
arc condition removed``.

How it was run
~~~~~~~~~~~~~~

Sign-off's timing group was run on the release 1.0 database into a folder of its own:

.. code-block:: text

   signoff run signoff/pimc.toml --only timing -j 2 --out TIMING_OUT

It ended ``SIGNOFF PARTIAL`` with its 8 timing checks passed and ``hold_slack_ns=0.001461``. Its shift-mode
``hold.rpt`` at SS and at FF equals that of the release run, its ``SS.spef`` and ``FF.spef`` differ from
``eco_hold/6_final.spef`` only in the date line, and its Liberty copies equal those of the release run.

Each correlation session loaded one corner with the flow's SPEF, read the SPEF before and after the shift SDC, and
took the SEQ libraries from the script's copies. At SS:

.. code-block:: text

   CORNERS=slow SLOW_LIB_FILES=... FAST_LIB_FILES=... SCRIPTS_DIR=/opt/orfs/flow/scripts \
   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 LAYER_PARASITICS_FILE=flow/setup.tcl \
   PIMC_FUNC_SDC=constraints/func.sdc CORR_SDC=constraints/shift.sdc CORR_SPEF_FIRST=1 \
   CORR_LIBERTY_ROOT=COPIES REPORTS_DIR=... RESULTS_DIR=... LOG_DIR=... \
   CORR_INPUT=build/flow/results/asap7/pimc/eco_hold CORR_PATHS=paths_shift.tsv \
   CORR_OUT=... CORR_SIGNOFF=TIMING_OUT \
   CORR_SIGNOFF_MODE=shift openroad -no_init -threads 4 -exit scripts/correlate.tcl

The path list named the five worst ring_in_data hold paths at SS, the four worst at FF, and the worst ring_in_valid,
scan_in and rx_in_q hold paths at each corner, as sign-off's ``sta.tsv`` names them. They are marked ``func``, which
``correlate.tcl`` reports on the SDC as read. Each session took 66 to 76 s and 1.9 GB on 4 threads.

============== ====== =============================================
Run            Corner Liberty
============== ====== =============================================
shift_ss_lib   slow   ORFS, with the SEQ copies of the script
shift_ff_lib   fast   as shift_ss_lib
shift_ss_stock slow   ORFS only
============== ====== =============================================

Both sessions with the copies give sign-off's slack at every endpoint:

.. code-block:: text

   correlate: slow max against sign-off: slow max 12985 12985 6363.94 6363.94 0.000 0.000 0.000
   correlate: slow min against sign-off: slow min 12455 12455 1.46 1.46 0.000 0.000 0.000
   correlate: fast max against sign-off: fast max 12985 12985 6504.72 6504.72 0.000 0.000 0.000
   correlate: fast min against sign-off: fast min 12455 12455 3.09 3.09 0.000 0.000 0.000

(runs shift_ss_lib and shift_ff_lib, columns as above). The port budgets count from the same register as in
sign-off, ``u_fir.g_mac[1].u_mac.real_high_sum[13]`` at SS and ``u_fir.g_mac[2].u_mac.imag_low_carry[5]`` at FF.
Without the copies the SS session is off on 1,508 setup and 794 hold endpoints:

.. code-block:: text

   correlate: slow max against sign-off: slow max 12985 12985 6295.28 6363.94 -0.246 -88.324 92.115
   correlate: slow min against sign-off: slow min 12455 12455 -33.46 1.46 -0.552 -88.322 92.115

============== ============ ========= ========== =============== ============================
Run            Check        Endpoints Over 0.5   Range           Within 50 ps at sign-off
============== ============ ========= ========== =============== ============================
shift_ss_lib   setup SS     12,985    0          0               none
shift_ss_lib   hold SS      12,455    0          0               3,723, exact
shift_ff_lib   setup FF     12,985    0          0               none
shift_ff_lib   hold FF      12,455    0          0               8,938, exact
shift_ss_stock hold SS      12,455    794        -88.3 to +92.1  3,723, none off
============== ============ ========= ========== =============== ============================

At SS the ICG class is wider than at FF (51.4 ps in run final_shift_c). The stock session reads 87 hold endpoints
below zero, 86 of them launched from u_tap_delay on the gated clk_d2, each 88.3 ps pessimistic against sign-off's
54.9 ps or more. It reads the scan_in paths into five gated registers 90.2 to 92.1 ps optimistic. The ring input
paths read the same with either Liberty, since their registers are clocked through the clock mux and not through a
gate.

Shift-mode port paths
~~~~~~~~~~~~~~~~~~~~~

Hold slack of the port paths at sign-off, in ps:

==================================================== ======= =======
Path                                                 SS      FF
==================================================== ======= =======
ring_in_data[3] to u_ring.in_data[3]/D               +1.46   +3.09
ring_in_data[5] to u_ring.in_data[5]/D               +10.30  +4.48
ring_in_data[11] to u_ring.in_data[11]/D             +12.38  +5.09
ring_in_data[7] to u_ring.in_data[7]/D               +12.67  +5.25
ring_in_data[9] to u_ring.in_data[9]/D               +12.74  +5.61
ring_in_valid to u_ring.in_valid/D                   +14.56  +6.60
worst scan_in (scan_in[6] at SS, scan_in[7] at FF)   +37.81  +10.21
rx_in_q[3] to u_rx_path.q1[3]/D                      +78.84  +18.66
worst of rx_in_i, framer_idle, tx_* and branches     +81.33  +20.03
==================================================== ======= =======

The terms of ring_in_data[3] to u_ring.in_data[3]/D from sign-off's ``hold.rpt``, in ps:

=============================================== ======= =======
Term                                            SS      FF
=============================================== ======= =======
clock at the port budget register (launch)      238.6   140.5
input delay                                     0.0     0.0
data delay, port to D                           89.9    44.4
data arrival                                    328.5   184.9
clock at u_ring.in_data[3]/CLK (capture)        312.7   167.5
clock uncertainty                               8.0     8.0
CRPR                                            0.0     0.0
library hold time                               6.3     6.2
data required                                   327.0   181.8
slack                                           +1.46   +3.09
=============================================== ======= =======

The data delay is made of the port (3.8 and 2.0 ps), the earlier hold buffer ``hold15997`` (BUFx2_ASAP7_75t_R,
29.7 and 13.5 ps), the input buffer ``input25`` (BUFx2_ASAP7_75t_L, 26.5 and 14.0 ps) and ``_098280_``
(AND2x2_ASAP7_75t_R, 29.7 and 14.6 ps). The ring registers are clocked through the clock mux
``u_clock_gen.u_mux_cfg.u_ao`` (AO22x1, 115.8 ps with a 203 ps output slew at SS, 49.3 ps at FF) and the clk_cfg
tree, so they see the clock 74.1 ps after the port budget register at SS and 27.0 ps after it at FF. That is why
these paths are tightest at SS, unlike the register paths in func. A delay buffer on them costs no setup, since the
same D pins have at least 5,022 ps of setup slack in func at SS and 6,561 ps in shift.

Recommended margin
~~~~~~~~~~~~~~~~~~

Repair shift-mode hold on every port path (ring_in_*, scan_in, and the tx, rx_in and framer_idle inputs) to the
intended slack plus 5 ps, at SS and at FF alike. A session of one corner that reads the SPEF before and after
``constraints/shift.sdc`` and the SEQ copies of ``eco/clock_gate_liberty.py`` equals sign-off at every shift
endpoint, port paths included, so the margin covers only what the ECO's own buffers and the nets routed again
around them move, as in the fast pass of release 1.0 (see Margins in the flow). Note that the slow pass's hold
margin of 0 ps was derived for func, where SS hold has 30 ps. In shift the ring inputs are tightest at SS, so the
SS session must use the 5 ps too.

For an intended slack S, ring_in_data[3] needs at least S + 3.54 ps more data delay at SS and S + 1.91 ps at FF.
Every other port path needs S + 5 ps less its slack in the table above, at whichever corner asks more (S + 0.52 ps
at FF for ring_in_data[5]). On this path one BUFx2_ASAP7_75t_R gives 29.7 ps at SS and 13.5 ps at FF.

The margin holds only while the session reads the copies and the clock tree stays as sign-off saw it. Without the
copies no margin serves, because the session then reads scan_in paths into gated registers up to 92.1 ps
optimistic at SS. Every port path counts from the register nearest the mean clk_dp arrival, so a pass that
changes the clock tree (a leaf split in the slow pass, for example) moves the launch of all of them at once, which
the 5 ps does not cover. Time the ports again after such a pass.

Not compared
------------

The TT corner was not compared, nor the shift mode in a session with both corners loaded. The 5 ps shift-mode port
margin rests on the rerouting figures of the release 1.0 fast pass, since no shift-mode hold repair has been run
yet. The ECO session's own view during repair, with the new nets unextracted, was not rerun, since that needs the
repair itself. Its figures here are the stage's log lines and the margins it repaired to, and the cause given for
e01 (a launch flop on a split leaf timed with its old wire) fits those figures but was not traced inside that
session. Sign-off enables recovery, removal and clock-gating checks, and its tables hold no such endpoint on this
block, so none was compared. The database between the two ECO passes (eco) was compared on its worst paths only,
since its sign-off tables were not kept. The SRAM timing is from the fakerams' typical view under 10% derates, so
figures on SRAM paths are estimates.
