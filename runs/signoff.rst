Sign-off runs
=============

First whole run, on the routed frozen RTL
-----------------------------------------

``signoff run signoff/pimc.toml -j 6`` on the database of run route-frozen (flow of commit a368773) ran every group
in 23 minutes (run signoff-route-frozen). Its verdict was SIGNOFF FAIL only because rows of signoff/pending named
checks that passed (``nothing fails under the pending row ...: remove the row``); those rows went at commit
0c52108. The checks that passed: lock, design, size, structure, crossings, placement, macros, grid, routing,
antenna (the kit has no antenna rules), power (75.6 mW), IR, DRC (on 71 of 351 windows, as the tool draws them; 35,797 markers in 17 rules that stock blocks
break too are not judged by it),
LVS (metal and vias traced to the cells' pins; the kit has no device deck), equivalence and RTL (with scan_en and
test_mode at 0; 5 of 19,155 compare points rest on random simulation), gatesim, corners, parasitics, bench,
coverage, mutants, goals, SDC, exceptions and constrained.

What it found open, in its own words:

.. code-block:: text

   fail setup/func/SS: -0.008905 ns (at least 0), u_fir.g_mac[1].u_mac.x_q[3]$_DFF_P_/QN to
        u_fir.g_mac[1].u_mac.imag_low_sum[18]$_DFF_P_/D; 8 of 12925 endpoints miss, by 0.02597 ns in all
   fail hold/shift/FF: -0.047441 ns (at least 0), scan_in[1] to u_engine.wr_data[127]$_SDFFE_PP0P_/SI;
        6 of 12395 endpoints miss, by 0.1332 ns in all
   fail slew/func/TT: 81.628 ps (at most 60), u_fir.g_mac[1].u_mac.imag_sum[27]$_DFF_P_/CLK; 33 of 6137 pins over
   fail slew/func/SS: 4272 pins over; worst u_fir.u_adder_tree.level1_imag_sum[2]$_DFFE_PP_/SE 1.655 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...

and ``runs/signoff.csv has no row for pimc``, which a whole run with ``--record`` writes.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

- **Setup, -8.9 ps at SS.** Global routing left -0.35 ps, and detailed routing lost 9 ps more on the same MAC
  low sums. The flow now repairs to 10 ps past zero (``SETUP_SLACK_MARGIN = 10``), and the ECO stage
  (``flow/eco.tcl``) repairs what remains on the routed database.
- **Hold in shift, -47 ps from scan_in.** The flow times the func constraints, where scan_en at 0 leaves the SI
  pins unchecked and scan_in carries a hold false path, so nothing ever repaired the ports' paths into the first
  flops. After its func repair the clock-tree step now sets scan_en to 1, lifts that exception, gives scan_in the
  shift mode's minimum delay at the mean clk_dp arrival and repairs hold once more; the ECO stage does the same.
- **Clock slew 81.6 ps at TT.** Every leaf buffer is a BUFx12 with 30 to 32 sinks; the one leaf over the limit
  spreads over the 60 um cluster diameter. The clusters are now 45 um across at most.
- **Scan-enable slew on 4,272 pins.** The routed run had a two-level scan_en tree whose 20 um tiles held up to
  307 SE pins. The enable is now buffered in four levels, at most 24 pins a tile buffer, and repaired with its
  case analysis lifted; at global placement that gave 1 root, 4 branch, 27 region and 322 tile buffers and
  ``repair_design`` found nothing left to repair. The ECO stage repairs slew with scan_en free too.
- **Unbuffered scan inputs.** Each chain now starts from a BUFx2 at its scan_in pin.

The project's own checks on the same database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the flow's extracted parasitics (``make check-clocks check-slvt check-scan`` pointed at the route-frozen
results):

========= ======= ============ ============ =========== ============
Corner    Clock   Sinks        Min (ps)     Max (ps)    Skew (ps)
========= ======= ============ ============ =========== ============
SS        clk_dp  5,563        249.4        323.0       73.6
SS        clk_d2  2,372        249.4        296.4       47.0
SS        clk_d4  1,339        264.9        323.0       58.0
SS        clk_cfg 588          324.6        333.7       9.0
FF        clk_dp  5,563        150.7        207.4       56.7
FF        clk_d2  2,372        150.7        185.3       34.6
FF        clk_d4  1,339        159.8        207.4       47.6
FF        clk_cfg 588          168.0        176.3       8.2
========= ======= ============ ============ =========== ============

``PASS: clock trees and crossings`` over 1,581 crossing endpoints; SLVT 12,898 of 89,050 standard-cell instances,
14.48%; the scan flush passed on all eight chains of the routed netlist.

On extracted parasitics the project's clock report and sign-off agree: sign-off puts the mean clk_dp register
arrival at SS at 262 ps, inside the report's 249 to 323 ps. The earlier clock report on the clock-tree database,
with parasitics estimated from placement, read about half the flow session's arrivals; the cause of that was not
pursued, and those figures are not used.

Second pass: the flow with those fixes (run route-r2)
-----------------------------------------------------

The flow of commit 4b47175 ran from synthesis to GDS on 8 threads (synthesis 5 min, floorplan 2, global placement
6, placement 4, clock tree 15, global and detailed routing 51, final report 5). A first start of the clock-tree
stage repaired the scan inputs' hold to a margin 15 ps wider than the func repair's and so reached every SI pin
(``Found 6221 endpoints with hold violations``); it was stopped and started again at the same 10 ps. The figures of
the flow's own sessions, with both corners loaded:

================================= ===================================================================================
Step                              Result
================================= ===================================================================================
scan_en tree (global placement)   1 root, 4 branch, 27 region and 322 tile buffers for 6,137 SE pins; repair found nothing
clock tree, func repair           setup +10.6 ps after 73 endpoints were repaired; 5,573 hold buffers
clock tree, scan_in hold          7 endpoints from -76.1 ps, 37 hold buffers, all scan_in paths then +12.8 ps or more
global route                      0 overflow (``Total 4232553 771306 18.22% 0 / 0 / 0``), setup +10.1 ps, 141 hold buffers
detailed route                    24,925, 3,593, 2,871, 129, 7 and 0 violations in six passes, 44 min, 28 GB
final report                      setup WNS 0, worst setup slack +11.75 ps; design area 17,018 um2, 54% of the core
================================= ===================================================================================

Sign-off's timing groups on that database (``signoff run --only slack,clocks,electrical`` on a copy of the
configuration pointed at it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.003523 ns (at least 0), scan_in[6] to
                u_fir.g_mac[0].u_mac.imag_high_sum[11]$_DFF_P_/SI; 1 of 12395 endpoints miss
   FAIL  clocks       17 of 19 items passed
           fail slew/func/TT: 71.588 ps (at most 60), u_fir.g_mac[1].u_mac.real_high_sum[9]$_DFF_P_/CLK;
                25 of 6137 pins over
   figures: period_ns=0.9042 setup_slack_ns=0.011751 hold_slack_ns=-0.003523

So the scan-enable slew, the scan_in buffers and setup were mended in the flow itself, and one scan_in path and
seven clock leaves were left. Leaf clknet_leaf_59_clk_dp, the worst, has 32 flops over 70 to 130 um in x: the
45 um cluster bound did not hold the leaf's span. At SS its pins read up to 77 ps.

The ECO stage
~~~~~~~~~~~~~

A first ECO run (flow/eco.tcl of commit 1463dd6) found no setup miss and 63 func hold endpoints under its 10 ps
margin with both corners loaded (worst +6.3 ps), and one scan_in endpoint; it changed 65 cells and routed again
the 1,926 nets of those cells and their 1,045 neighbours. Its detailed routing had passed the first pass (3,517
violations) when it was stopped to add the clock-leaf split. The stage now halves every leaf whose pins read more
than 60 ps at SS; in the second ECO run that split seven leaves (clknet_leaf_59_clk_dp, clknet_leaf_34_clk_dp,
clknet_leaf_0_clk_d4, clknet_leaf_2_clk_engine, clknet_leaf_25_clk_d2, clknet_leaf_36_clk_d2 and
clknet_leaf_37_clk_d2) into halves of 12 to 16 sinks.

The ECO of commit fda9958 (run eco-r2a) routed its 4,114 nets to 0 violations in five passes (8,719, 631, 323,
1 and 0) in 44 minutes. ``make signoff`` from a clean checkout of commit d081694, with the build folder's earlier
stages reused by their content keys, then ran sign-off in full. Clocks (every clock pin now within 60 ps at TT),
electrical, placement, size, grid, macros, corners, LVS, DRC, routing, bench, coverage, mutants, SDC, exceptions
and constrained passed. The run was not clean:

.. code-block:: text

   ERROR gatesim      error final/build: yosys exited with 1: .../layout/final.v:358086: ERROR: Cannot add cell
                      `\clknet_leaf_0_clk_d4_split' because a signal with the same name was already created
   FAIL  parasitics   fail SS: 7 of 89936 loaded nets have no or partial parasitics (unrouted or open?):
                      clknet_leaf_37_clk_d2_split, clknet_leaf_25_clk_d2_split, ...
   OPEN  slack        fail setup/func/SS: -0.004131 ns (at least 0), u_fir.g_mac[1].u_mac.x_q[9]$_DFF_P_/QN to
                      u_fir.g_mac[1].u_mac.imag_high_sum[6]$_DFF_P_/D; 2 of 12925 endpoints miss
                      fail hold/func/FF: -0.001807 ns (at least 0), u_ring.tbl_wdata[15]$_SDFFE_PP0P_/QN to
                      u_engine_mem.g_term[0].g_half[0].u_dither.u_sram/wd_in[15]; 1 of 12907 endpoints miss

The same name error stopped equiv, rtl, structure, crossings, power and IR, and the project's scan flush
(``Unsupported in C: Instance has the same name as variable``): the ECO had given each split leaf's new buffer
the name of its new net. The project's clock report passed (clk_dp 253.5 to 319.4 ps at SS, skew 65.9 ps; at FF
153.9 to 204.2 ps), the SLVT share was 14.51%, the floorplan check read 53.82% starting utilization and the
latency check 6 and 20 cycles.

The buffers are now named ``..._split_buffer``. The 4 ps of setup and 2 ps of hold that the ECO session, with
both corners loaded and no parasitics yet on the split nets, did not see are met by wider margins in the script:
10 ps of setup and 15 ps of hold (run eco-r2b).

The last run: ECO with the fixes (run eco-r2b)
-----------------------------------------------

The ECO of commit af421f0 split the same seven leaves, found no setup miss under its 10 ps margin, inserted 1,182
hold buffers to its 15 ps margin with both corners loaded, and 6 more for the scan inputs; it changed 1,202 cells
and routed again the 20,326 nets of those cells and their 14,161 neighbours, to 0 violations in five passes
(18,649, 1,308, 742, 14, 0). The stage took 41 minutes. The flow's final report then read setup WNS 0 and worst
slack +0.10 ps.

``make signoff`` from a clean checkout of commit e8cdff5, with the build folder's earlier stages reused by their
content keys, ran to its verdict, ``SIGNOFF FAIL pimc (not signed off): 24 passed; failed: clocks, electrical,
record; open: slack``. Clocks, electrical and record failed only because signoff/pending still named them
(``nothing fails under the pending row ...: remove the row``), and those rows were removed. The one miss:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.000173 ns (at least 0), u_ring.tbl_wdata[15]$_SDFFE_PP0P_/QN to
              u_engine_mem.g_term[0].g_half[0].u_dither.u_sram/wd_in[15]; 1 of 12907 endpoints miss
         fail hold/shift/FF: the same path
   figures: ... cell_area_um2=11312 wire_length_um=4.5145e+05 power_mw=75.777 period_ns=0.9042
            setup_slack_ns=9.6e-05 hold_slack_ns=-0.000173

Its figures are in runs/signoff.csv (``--record``). The project's checks in the same ``make signoff`` all passed:

========================= ===========================================================================================
Check                     Result
========================= ===========================================================================================
four-state reset          4 of 4 pass
floorplan                 starting utilization 53.82% against 54% within 1.5 points; ``check_floorplan: all passed``
clock trees, SS           clk_dp 253.8 to 322.1 ps (skew 68.4), clk_d2 253.8 to 299.4 (45.6), clk_d4 258.0 to 322.1
                          (64.2), clk_cfg 345.3 to 355.9 (10.6)
clock trees, FF           clk_dp 154.7 to 206.8 ps (52.1), clk_d2 154.7 to 191.4 (36.7), clk_d4 154.7 to 206.8
                          (52.1), clk_cfg 178.4 to 188.8 (10.5)
crossings                 1,581 register endpoints, worst crossing skew 46.7 ps, no negative slack
SLVT share                12,968 of 90,381 standard-cell instances, 14.35%
scan flush                8 chains of 588 to 926 flops pass on the final netlist
latencies                 RX 6 cycles (limit 6), TX 20 (limit 32)
========================= ===========================================================================================

The hold miss is 0.17 ps on one SRAM data input; the flop and the SRAM are both on the clk_d4 tree. The ECO
session holds both corners, and there a divided clock takes the slow corner's latency up to its divider at the
fast corner too; that session's hold repair ended with every endpoint at 15.0 ps or more in its own view
(``final ... 15.001``), so its view and sign-off's differ by over 15 ps on this path. A hold pass in a session of
the fast corner alone is the next fix; it was not run here.

Hold with the fast corner alone (run eco-hold)
-----------------------------------------------

The stage ``eco_hold`` runs flow/eco.tcl once more on the ECO's result, in a session that loads the fast corner
alone (``CORNERS = fast``, flow/eco_hold.tcl), with a hold margin of 5 ps. It was started by hand with the command
that ``make eco_hold`` gives, and its stage key was written afterwards from the same inputs. It found no setup miss
and no clock leaf over the slew limit, 2 hold endpoints under its margin and inserted 3 hold buffers, changed 3
cells and routed again the 94 nets of those cells and their 58 neighbours, to 0 violations in eight passes (252,
48, 42, 2, 1, 1, ..., 0), in 13 minutes with the final report and GDS.

A whole ``signoff run signoff/pimc.toml --record`` on it passed every check; its verdict,
``SIGNOFF FAIL pimc (not signed off): 27 passed; failed: slack``, came only from the pending row of slack, which
no longer failed (``nothing fails under the pending row pimc:slack: remove the row``):

.. code-block:: text

   figures: ... cell_area_um2=11312 wire_length_um=4.5146e+05 power_mw=75.777 period_ns=0.9042
            setup_slack_ns=9.6e-05 hold_slack_ns=0.006144

With that row removed, the confirming run is recorded below. The project's checks on this database all passed:
clock trees at SS clk_dp 253.3 to 322.0 ps (skew 68.7), clk_d2 253.3 to 299.3 (46.0), clk_d4 257.9 to 322.0
(64.1); at FF clk_dp 154.5 to 206.8 (52.3), clk_d2 154.5 to 191.4 (36.9), clk_d4 154.7 to 206.8 (52.1); worst
crossing skew 47.0 ps over 1,581 endpoints; SLVT 12,968 of 90,384 instances, 14.35%; starting utilization 53.82%;
scan flush on all eight chains; four-state reset 4 of 4; latencies 6 and 20 cycles.

The confirming run, ``signoff run signoff/pimc.toml --record`` at commit bc2688d on the same database, ended
``SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in 20 minutes,
with the figures above (hold +6.1 ps, setup +0.1 ps, power 75.8 mW), which it wrote to runs/signoff.csv.
