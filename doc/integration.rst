Integration notes
=================

``pimc`` is a hard block for the top level of the radio's DFE ASIC. It is one flat ASAP7 block of 266.868 x
123.660 um with its signal pins on the west, east, north and south edges and its supply pins on M9. This page
tells you what the hand-off set contains and how to place, clock, power, reset and test the block. It is issued
for release 1.1, which adds a canceller bypass for each receive branch as an ECO on release 1.0's layout, with the
same ports, pins and outline. Release 1.2, a new layout of release 1.1's function for lower power, is not released
yet. It keeps release 1.1's ports, pins, layers and outline, which ``constraints/pimc_pins.tsv`` lists and the
views read-back compares. The behaviour at the ports is specified in :doc:`interface`.

Hand-off set
------------

``make views`` writes the set into ``build/views/`` from the final database, and ``make signoff`` runs it before
sign-off. Release 1.1's set comes from ``make -j2 signoff`` at its commit, cd24fde, which writes it into
``build/views-1.1/``. The set has the files below.

====================================== =========================================================================
File                                   Use
====================================== =========================================================================
``pimc.gds``                           layout, merged with the standard cells, for the top-level GDS merge
``pimc.lef``                           abstract for top-level placement and routing, pins and M1 to M7
                                       obstructions
``pimc.def``, ``pimc.odb``             the routed block, for flat timing or an ECO at the top
``pimc.v``                             final netlist with the scan chains stitched, for flat timing and
                                       simulation
``pimc.spef``                          extracted parasitics of the final layout
``pimc_MODE_CORNER.lib``               timing models for ``func`` and ``shift`` at slow, typical and fast
``pimc_func.sdc``, ``pimc_shift.sdc``  the block's constraints, written by the timer with the port budgets
                                       resolved to numbers and reference pins, without port drivers
``pimc_crossings.rpt``                 every endpoint between clk_dp, clk_d2 and clk_d4 with its launch and
                                       capture arrivals and slack at SS and FF
``MANIFEST``                           run, database, commit, and the size and SHA-256 of each file
====================================== =========================================================================

Each timing model is written in an OpenROAD session with one corner loaded. With several corners loaded, the fast
model would get the slow clock-to-output and hide hold misses at the top. The models are written from an SDC
without ``set_driving_cell``, because ``write_timing_model`` would count the clock port's driver into every arc.

``make check-views`` reads the set back as an integrator would. It writes a top with one instance of the block,
loads the LEF and each model in OpenROAD, applies the mode's SDC at the top and reports the port timing in both
modes at every corner. It fails on a view that is missing or does not load, and on any port whose name, direction
or width differs between the LEF, the models, the netlist and the SDCs.

Pins
----

Signals use M1 to M7. The TX reference and RX inputs enter on the west edge and the corrected RX output leaves on
the east edge, across the middle band of the die between the two SRAM rows, so the sample path crosses the block
from west to east. The ring, clk_cfg and rst_cfg_n are grouped on the north edge east of the master tables, and
clk_dp, rst_dp_n and the test ports are at the centre of the south edge. Positions are pin centres, in um from
the die's lower left corner.

.. include:: ports.rst

Clocks
------

Drive clk_dp from the radio's sample PLL at 1,105.92 MHz (904.2 ps). The block divides it by 2 and by 4 with
clock gates behind a phase counter, so clk_d2 and clk_d4 need no pins. clk_cfg, the 100 MHz ring clock, is
asynchronous to clk_dp, and every crossing from it is synchronized inside.

The insertion delays below are measured from the clock pin to the register clock pins of release 1.1's final
layout, run clean-3 (``make checks-1.1``). Release 1.0's, from run clean-1, were within 2.2 ps of them. Their caps, 350 ps for clk_dp and 420 ps for clk_d2 and clk_d4 from the pin
through the dividers, are those of the other blocks on the same PLL. Balance the clk_dp pin with those blocks' pins to the mean of the block's registers.

========== ================== ================== ===========
Tree       SS, min to max     FF, min to max     Cap
========== ================== ================== ===========
clk_dp     241.9 to 311.6 ps  145.6 to 198.4 ps  350 ps
clk_d2     241.9 to 280.4 ps  146.3 to 176.3 ps  420 ps
clk_d4     251.1 to 311.6 ps  147.9 to 198.4 ps  420 ps
========== ================== ================== ===========

Port budgets
~~~~~~~~~~~~

Every sample port has a register of its own at the pin. The SDC counts each budget from the mean clock arrival
at the block's registers, so a budget holds as written when the top's clk_dp arrives at the block's pin
balanced to that mean. The resolved SDCs in the hand-off set carry the budgets as numbers with the register that
they count from.

============ ========================== =========== ===========================================
Interface    Budget in ``func``         Clock       Counted from
============ ========================== =========== ===========================================
TX, RX in    400 ps input delay         clk_dp      mean clk_dp register arrival
RX out       450 ps output delay        clk_dp      mean clk_dp register arrival
framer_idle  450 ps input delay         clk_dp      mean clk_dp register arrival
ring         4.5 ns in and out          clk_cfg     mean clk_cfg register arrival
============ ========================== =========== ===========================================

In ``shift`` every port is budgeted from 0 to 3 ns of the 100 MHz shift clock on clk_dp.

Resets
------

Both resets are active low and asynchronous at the pins, and each has its own synchronizer inside. Hold rst_dp_n
low for at least 8 clk_dp cycles and rst_cfg_n for at least 4 clk_cfg cycles, with the clocks running. Either may
be asserted alone, and no release order is needed. After rst_dp_n rises the datapath stays in reset for 16 clk_d4
cycles and takes samples again within 20 clk_d4 cycles. The live tables power up with unknown contents, so load the
master tables, issue a copy, and only then set the canceller enable.

Power
-----

The block has one VDD and one VSS net. Its grid runs M1 and M2 rails under the cells, M5 and M6 straps at 5.4 um,
M7 at 10.8 um, and M8 and M9 straps of 1.6 um at 12.96 um. The M9 straps are the block's supply pins (20 for VDD
and 21 for VSS), so you reach them from the bumps straight down. The SRAMs' M4 rails are reached from the M5
straps above them.

The static drop within the block, with ideal supplies on every M9 strap, is 1.12% on VDD and 1.05% on VSS (run signoff-1.0). The
limit of 2% per rail is shared between the levels, since their drops add, so the top's grid must keep its own drop
at the block's M9 straps under 0.88%. Power in the functional workload is 75.65 mW as analysed, with every
256x32 table at 3 mW. At the specified 1 mW per master table it is 63.65 mW, a figure derived from the analysed
one by taking 2 mW off each of the six master tables.

Test
----

Set test_mode to 1 and scan_en to 1, and clock clk_dp at up to 100 MHz to shift. test_mode drives the test enable
of every clock gate, which bypasses the dividers, and selects clk_dp for the clk_cfg tree, so every flip-flop shifts
on clk_dp. All 6,161 flip-flops of release 1.1, the clock generator and the synchronizers included, are on eight
chains from
scan_in[i] to scan_out[i], each within one clock tree. The scan flip-flop has an inverted output only, so some
chains invert. The SRAMs are not on the chains and have no built-in test.

====== ====== ============ ================================================================
Chain  Length Polarity     First and last flip-flop in
====== ====== ============ ================================================================
0      596    true         ring and register file (clk_cfg tree)
1      670    true         engine
2      665    inverted     engine, meter back end
3      789    inverted     basis builders, tap delay lines
4      797    inverted     live-table writer, meter front end
5      788    true         meter front end
6      926    true         FIR multiply-accumulate units
7      930    true         FIR multiply-accumulate units, clock generator
====== ====== ============ ================================================================

The lengths are release 1.1's (``make check-scan``, run clean-3). The ECO put each of its 24 new
flip-flops into the chain of its own clock tree, 0, 4 or 8 to a chain, so every chain keeps release 1.0's polarity.
Release 1.0's chains 0, 1, 4 and 7 are 588, 666, 789 and 926 long.

Caveats
-------

- Release 1.1 has two RTL faults that the sources have since fixed (``runs/defects.rst``) and that no released
  layout carries yet. Its meter drops an RX word that comes one clk_dp cycle after the previous one, across a
  clk_d2 edge, and sets status bit 4, so the tuner can work from wrong powers. Keep consecutive RX words at least
  two clk_dp cycles apart to avoid it. A table access that the running engine refuses can end with ``done`` when
  rst_dp_n falls while the refusal crosses back, with a write lost or a read returning the previous read's word.
  Do not assert rst_dp_n while a table access is pending, or repeat the access after the reset.

- The SRAMs (fakeram7_256x32 and fakeram_256x64) have typical timing views only. Paths through them carry 10%
  derates each way in every corner and are estimates.
- Sign-off analyses every fakeram7_256x32 at the live table's 3 mW, because its per-macro power setting is keyed
  by macro master and the live and master tables share that master. The specification gives 1 mW per master
  table. The power figure above is therefore 12 mW high for the six master tables, and the IR-drop figure bounds
  the drop at the specified power.
- Hold at the top was not checked with these views. Release 1.1's worst hold slack is 4.9 ps (func and shift
  mode at FF, on register paths inside the block), and the ring inputs hold by 5.5 ps at FF in shift mode, so
  balance the top's clk_dp arrival as given above and leave no extra latency on it.
- The kit has no antenna rules and no LVS device deck. Sign-off traces the GDS's metal and vias to the cells'
  pins and checks DRC on a sample of windows.
