Own checks on bad inputs
========================

Each check that the project writes was run once on an input made bad on purpose, and once on the real design.
The bad inputs were scratch copies outside the repository, and the checks' sources were left as committed.

========================== ================================================ ==============================================
Check                      Bad input                                        What it printed
========================== ================================================ ==============================================
scripts/scan_flush.py      netlist with one chain link cut                  ``chain 0: FAIL, broken at u_ring.ring_out_data[15]...SI, tied to 1'b0``
                           two flops of chains 1 and 2 with swapped SI      ``scan_out[1] comes from scan_in[2]``
                           one flop's scan enable tied low                  ``chain 2: FAIL, 121 of 255 bits wrong, first at cycle 668``
scripts/reset_x.sh         RX path copy without the rx_out_valid reset      ``1 passed, 3 failed`` (rx_out_valid not low in datapath reset)
scripts/check_latency.py   report with rx_latency 7, tx_latency 33, and     each failed
                           one with tx_latency missing
scripts/check_floorplan    PIMC_UTILIZATION=0.60 on the command line        ``FAIL utilization setting 60.0%, target 54.0%``
scripts/check_slvt.tcl     placed database with 40,000 RVT cells swapped    ``SLVT 52434 of 82757 standard-cell instances, 63.36%``, exit 1
                           to SLVT
scripts/check_clocks.py    sink table with a 100 ps spread in each tree     ``FAIL: 10 clock targets missed``, exit 1
short-cycle assertion      clock generator clearing the phase to 1          ``Assertion failed ... clk_d2 cycle shorter than two clk_dp cycles``
                                                                            in reset_dp and reset_both
clk_d4 edge assertion      clk_d4 gate enabled on phase[1] alone            ``clk_d4 rose without clk_d2``
bench ``model`` run        tests/cases/model_stim.hex removed               ``model vectors missing from tests/cases``
========================== ================================================ ==============================================

On the real design the scan flush passed on the placed netlist of run place-t3 (eight chains of 588 to 856
flip-flops), the four-state reset simulation gave ``4 passed, 0 failed``, the latency check read 6 and 20 cycles,
and the SLVT share of the placed frozen RTL was 15.02%. On the routed database of run route-frozen, with the flow's
extracted parasitics, the clock check passed (clk_dp 249.4 to 323.0 ps at SS, skew 73.6 ps; 1,581 crossing
endpoints), the SLVT share was 14.48% and the scan flush passed on all eight chains (runs/signoff.rst).

``scripts/routed_picture.py`` is no check, but it stops with an error when the GDS lacks a top cell or one of the
layers it draws; it was run on the GDS of run route-frozen only.
