Clock tree with the stock settings
==================================

The first clock tree on the TAPS = 3 placement (run cts-t3-stock) used the flow's default settings. TritonCTS split
clk_dp into a net for the five clock gates and the clk_cfg mux, which it treated as leaves, and a net for the
registers, then balanced the two:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk_dp
   ... inserted 14 delay buffers

The gated trees then came 200 to 370 ps late, and an ICGx1 drove 22 fF at 157 ps of slew. Clock latency at SS
was 270 to 341 ps on clk_dp, 676 to 1,447 ps on clk_d2 and 682 to 1,347 ps on clk_d4, and hold repair found 3,511
endpoints in violation with a worst slack of -478 ps. The run was stopped at that point.

``-delay_buffer_derate 0`` gave the same delay chain, and ``-balance_levels`` made the clk_d2 tree worse. The
scheme that followed takes the gate and mux clock pins off clk_dp before the tree is built, so that the register
tree is built from the pin and each gated tree from its gate, and hangs them back on the net behind clk_dp's root
buffer afterwards. The gates are ICGx4 in place of ICGx1. Measured at SS on that trial, the mean register latency
per tree was 259 ps on clk_dp, 310 ps behind the clk_d2 gate, 268 ps behind the clk_d4 gate, and 282, 283 and
266 ps behind the meter front end, engine and meter back end gates.
