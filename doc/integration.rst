Integration notes
=================

``pimc`` is a hard block for the DFE ASIC's top level. This page tells you how to place, clock, power, reset and
test it, and which views you get. The behaviour at the ports is in :doc:`interface`.

Views
-----

``make views`` writes the hand-off set into ``build/views/`` from the final database, the routed one after the ECO
stage.

=================================== ================================================================
File                                Content
=================================== ================================================================
pimc.gds                            layout, merged with the standard cells and SRAM abstracts
pimc.lef                            abstract with pins and obstructions, M1 to M7 blocked
pimc_func_slow.lib and three more   timing views for ``func`` and ``shift`` at SS and FF
pimc.v                              final netlist, scan stitched
pimc.spef                           parasitics of the final layout
pimc_func.sdc, pimc_shift.sdc       the block's constraints for each mode, written by the timer with the port
                                    budgets resolved to numbers and reference pins, and without port drivers
=================================== ================================================================

Each timing view is written in an OpenROAD session of its own with one corner loaded, since a session with several
corners gives the fast view the slow clock-to-output and hides hold misses at the top.

Pins
----

============ ===== ===================================================================================
Edge         Layer Pins
============ ===== ===================================================================================
west         M4    TX reference above the middle band, RX in across it
east         M4    RX out across the middle band, framer_idle above it
north        M5    ring_in_*, clk_cfg, rst_cfg_n, ring_out_* in one group east of the master tables
south        M5    clk_dp and rst_dp_n at the centre, test_mode, scan_en and scan_in west of them, scan_out
                   east of them
============ ===== ===================================================================================

Signals use M1 to M7 only. M8 and M9 carry power, and the M9 straps are the block's supply pins, so the top
level reaches VDD and VSS from its bumps straight down onto them.

Clocks
------

Drive clk_dp from the radio's sample PLL at 1,105.92 MHz. The block makes clk_d2 and clk_d4 itself, and its
insertion delay from the clk_dp pin is capped at 350 ps for clk_dp and at 420 ps for the divided trees, the
same caps as its neighbours on that PLL. The port budgets of the SDC count from the mean clock arrival at the
port registers, so balance the clk_dp pin of this block with the neighbours' pins and the budgets hold as
written. clk_cfg is asynchronous to clk_dp. All its crossings are synchronized inside.

============ ====================== ==============================
Interface    Constraint             Clock
============ ====================== ==============================
TX, RX in    input delay 400 ps     clk_dp
RX out       output delay 450 ps    clk_dp
framer_idle  input delay 450 ps     clk_dp
ring         4.5 ns in and out      clk_cfg
============ ====================== ==============================

Resets
------

Both resets are active low and asynchronous at the pins. Hold rst_dp_n low for at least 8 clk_dp cycles and
rst_cfg_n for at least 4 clk_cfg cycles, with the clocks running. Either may be asserted alone. After rst_dp_n
the block needs up to 20 clk_d4 cycles before it takes samples again. Load the master tables, issue a copy and
only then set the canceller enable, since the live tables power up with unknown contents.

Test
----

Set test_mode and scan_en to 1 and clock clk_dp at up to 100 MHz to shift. Every flip-flop, clock generator and
synchronizers included, is on one of eight chains, each within one clock tree, from scan_in[i] to scan_out[i].
The SDFH scan flip-flop has only an inverted output, so a chain inverts where its length is odd. The chain
lengths are printed by the scan flush check (``make check-scan``). The SRAMs are not on the chains and have no
built-in test.

Power
-----

The supply is one VDD and one VSS net. The static drop within the block is held under 2% of the supply with the
SRAMs analysed at 3 mW per 256x32 table and 2 mW per dither store. The drop of the top level's own grid comes on
top of that, so share the 2% between the levels when you plan the bumps.
