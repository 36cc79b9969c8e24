Placement of the full RTL
=========================

The first placement at TAPS = 3 (run place-t3) used the floorplan of the plan, with the live-table pairs spread
along both macro rows west of the centre channel and the master tables and dither stores east of it. The core is
282.7 × 128.5 um, and the starting utilization read at global placement was 54%. Timing at SS with ideal clocks
missed on clk_dp:

.. code-block:: text

   detailed place report_wns   wns max -163.61
   detailed place report_tns   tns max -6356.84
   Endpoint: u_fir.g_mac[1].u_mac.sum_q[32]$_DFF_P_   -163.61 slack (VIOLATED)

The MAC's complex-sum rank and the adder tree's estimate rank each held a full carry-propagate add after a
multi-operand sum. The RTL was reworked so that the partial-product and complex-sum ranks keep carry-save pairs,
and the only full carry add of the estimate path is in the estimate rank itself.

The frozen RTL placed on the same floorplan (run place-frozen) reads:

.. code-block:: text

   detailed place report_wns   wns max -58.59
   detailed place report_tns   tns max -852.93
   Endpoint: u_fir.u_adder_tree.level2_imag_round$_DFFE_PN_   -58.59 slack (VIOLATED)
   clk_dp period_min = 962.79   clk_d2 period_min = 1540.51   clk_d4 period_min = 1717.80

============== ========= ========= ==================================================
Run            WNS (ps)  TNS (ps)  Worst endpoint
============== ========= ========= ==================================================
place-t3       -163.6    -6,356.8  MAC complex-sum rank
place-frozen   -58.6     -852.9    adder tree second level, rounding carry
place-ci       -68.7     -428      adder tree second level; RX subtraction bits 15:14 at -34 to -21
============== ========= ========= ==================================================

Run place-ci is the same RTL on the flow's later floorplan, with a core of 262.5 × 119.3 um, 82,801 cells after
global placement and 15.0% SLVT. Its misses are on 36 endpoints.

The remaining miss is 6.5% of the clk_dp period, on the carry chain of the adder tree's second level. It is left
to the timing repair after the clock tree, since these placement figures are taken before any setup repair. The
clk_d2, clk_d4 and clk_cfg domains meet timing at placement with margin.
