Crossing exceptions lost at the scan swap
=========================================

The first placement of the full RTL (run place-t4) showed the ring's input ports failing by almost 3 ns in the
``path delay`` group:

.. code-block:: text

   _189023_/D ... -2911.63 (VIOLATED)        from ring_in_data[2]
   ring_out_* ... -2828                        group path delay

The flow reads the SDC before the floorplan hook, and the scan swap replaces every DFFHQN flip-flop by an SDFH of
the same name, because ``swapMaster`` refuses the change of pin count (``ODB-0045 Failed(termSize) to swap:
DFFHQNx1 -> SDFHx1``). OpenSTA drops the destroyed pins from the ``-to`` lists of the crossing exceptions, so each
exception was left with its ``-from`` only. The SDC that the flow wrote after the floorplan then held

.. code-block:: text

   set_max_delay -ignore_clock_latency -from [get_clocks {clk_cfg}] 1808.4000
   set_false_path -hold -from [list [get_clocks {clk_d2}] [get_clocks {clk_d4}]]

which bound every clk_cfg path to 1.8 ns and removed hold checks from everything launched by clk_d2 and clk_d4.

The fix has two parts. After the swap the flow removes every path exception and reads the SDC again, so the
exceptions find the new pins. In the SDC itself every exception takes its endpoints through a procedure that stops
with an error when a pattern matches nothing, since an exception with no endpoints applies to every path of its
``-from`` clock. After the fix the rewritten SDC holds all eleven exceptions with their ``-to`` lists, and the ring
ports close with more than 4.9 ns of slack at placement.

Two smaller traps were found while checking the constraints. With ``set_case_analysis 0`` on test_mode, OpenSTA
still counted the ring flip-flops as clocked by two clocks (``There are 395 register/latch pins with multiple
clocks``), so the clk_dp arc of the clock mux is disabled in the func SDC with a comment. In shift mode the clock
gates have their test enable held at 1, and OpenSTA then passes no edge through them (``There are 4676
unconstrained endpoints``), so the shift SDC defines the divided clocks with ``-divide_by 1``.
