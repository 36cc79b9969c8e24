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
