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

Balanced trees on the frozen RTL
--------------------------------

Balancing with a target taken afresh in every round ratcheted upwards, each tree overtaking the others in turn,
until all were about 70 ps later (clk_dp 361 to 435 ps with 30 delay buffers). The target is now fixed from the
first measurement, which took 10 delay buffers to bring the tree means to 294 to 316 ps against 305 ps. Hanging the
SRAM clock pins on the nearest leaf net made that leaf 91 ps late, so each SRAM now has its own BUFx8 at its clock
pin, fed from the branch above the leaves.

On the frozen RTL (run cts-frozen, flow of commit a368773) the repair after the tree fixed 37 setup endpoints and
inserted 5,635 hold buffers, most on scan links and SRAM inputs (``[INFO RSZ-0032] Inserted 5635 hold buffers.``).
With placement parasitics and propagated clocks, the flow's own timing session read:

========= ============== ============ ============
Clock     SS setup (ps)  SS hold (ps) FF hold (ps)
========= ============== ============ ============
clk_dp    +0.6           +10.5        +10.1
clk_d2    +133           +29          +10.0
clk_d4    +152           +31          +9.8
clk_cfg   +4,897         +33          +10.2
========= ============== ============ ============

Register clock arrivals at SS with the late derate were 303 to 343 ps on clk_dp, 286 to 322 ps behind the clk_d2
gate and 305 to 336 ps behind the clk_d4 gate, so all datapath registers lie within 57 ps of each other. The
clk_cfg tree reads 433 to 442 ps and the master table clock pins 365 ps. The design then had 88,807 cells and
14.4% SLVT.

Global routing of that database (run grt-frozen) ended with no overflow (``Total 4232516 767628 18.14% 0 / 0 /
0``), 589,639 um of wire, 0 antenna violations, and a worst setup slack of -0.35 ps at SS. Detailed routing was
started from it.

The project's clock report (scripts/clock_report.tcl with estimated parasitics) was run on the same database.
It found the trees within 40 ps at SS and the worst crossing skew at 39.1 ps, but its arrivals (151 to 191 ps on
clk_dp at SS) are about half of the flow session's, and the cause of that difference is not yet known. Its
figures are therefore not used for the insertion-delay target until they agree with sign-off's on a routed
database.

Detailed routing of that database (run route-frozen) reported ``Completing 100% with 18104 violations`` after its
first pass and ``Completing 100% with 3563 violations`` after the second, and reached 0 markers of the router's own
check after four passes (3,373 s). At SS clk_dp then missed setup by 8.9 ps (TNS -26 ps on 8 endpoints, all in
the low sums of u_fir.g_mac[1]), clk_d2 had +170 ps and clk_d4 +113 ps. FF hold read -7.5 ps on clk_d4 and
-0.6 ps on clk_d2, but with both corners loaded in one session, which misstates hold on divided clocks. 4,272
scan_en pins were over the maximum slew. The GDS and views were written from it, and no signoff run has been made
on it yet.

SRAM clock pins on the fixed RTL
--------------------------------

On the routed base database of run fixed-rebuild the eight master-table and dither SRAM clock pins were the
latest sinks of clk_dp and clk_d4, at 324 to 335 ps at SS against 326 ps for the latest flip-flop, and the
earliest meter registers arrived at 246.8 ps. Each pin had its own sram_clock buffer, placed at the pin and hung on
clknet_0_clk_d4 51 to 125 um from its driver (``flow/clock.tcl`` before commit a6d3657). The long stubs gave the
buffer inputs 83 to 105 ps of slew, and each buffer took 47 to 50 ps.

Two changes to the clock stage were tried in build folders of their own from this run's placed database, each read
on a fresh global route at SS. Run sram-midpoint-test placed each buffer midway between its branch driver and its
pin. Run sram-driver-test kept the buffers at the pins and gave the buffers of each SRAM row on one branch a
BUFx16f driver of their own at their centre, fed from the branch driver's input, so that the long stubs leave the
tree's central net and the group adds no level:

======================================  ==========  ===============  ======================
global route estimate at SS             at the pin  midway           row driver
======================================  ==========  ===============  ======================
latest master-table SRAM clock pin      385.5 ps    416.7 ps         353.0 ps
latest live-table SRAM clock pin        354.6 ps    359.8 ps         316.8 ps
SRAM clock pin slew                     35 to 38 ps 55 to 164 ps     33 to 35 ps
clk_dp skew                             96.1 ps     127.4 ps         81.9 ps
======================================  ==========  ===============  ======================

The estimate reads every arrival about 50 ps later than sign-off's extraction does, and it read 96.1 ps of skew
where the routed database read 88.5 ps. With the row drivers the latest sink is a flip-flop (u_basis.u1_i[0], 371.3
ps), and the stage ``final_fix`` raises the earliest ones. The row drivers are in the clock stage from commit
a6d3657 on, and run fixed-rebuild-2 lays the block out again from CTS with them.

Run fixed-rebuild-2 routed the block clean with the row drivers. On its routed base database, before the repair
passes, clk_dp reads 85.4 ps of skew at SS against run fixed-rebuild's 88.5 ps. The SRAM clock pins are no longer
the latest sinks. The latest are now the u_basis flip-flops on clkbuf_2_0_0_clk_d2 (332.2 ps), whose input net
also feeds the south live-table row driver. The earliest are still the meter registers (246.8 ps).

Hold guard of the skew repair
-----------------------------

The stage ``final_fix`` first refused to slow the meter's clock root, since its hold guard took the whole shift of
a register's clock as lost hold. Most paths into the meter registers start at other meter registers, which the same
buffer moves by the same amount. The guard now reads each register's hold slack at SS before the first swap above
it and after each one, and refuses a swap when the loss, taken from the worst slack recorded at any mode and corner,
leaves under 5 ps (registers with no record count as 20 ps).

Run fix-guard-test ran the stage's script on run fixed-rebuild-2's routed base database, with the check sessions
first run on that database (4 threads, about 14 minutes in all):

======================================  ==============  ===============
at SS                                   start           after final_fix
======================================  ==============  ===============
clk_dp sinks                            246.8-332.2 ps  255.6-332.2 ps
clk_dp skew                             85.4 ps         76.6 ps
clk_d4 skew                             74.4 ps         69.3 ps
clock buffers slowed                                    4
setup                                   +12.18 ps       +12.18 ps
======================================  ==============  ===============

The four buffers were the meter's clock root (702 sinks, 8.0 ps later), one meter leaf, one clk_dp branch above
the reset synchronizer and one delay buffer above the engine's registers. The four check sessions on the result
passed with no endpoint worse than on the start database, and hold at FF in func mode stayed +7.17 ps. The earliest
sinks left are six meter control flip-flops at 255.6 ps, whose remaining buffers would take their hold under 5 ps.
The base database is before the repair passes, so the figure on the signed database comes from the full run.

On run fixed-rebuild-2's signed database (``runs/defects.rst``), final_fix started from 82.3 ps of clk_dp skew at
SS, after the repair passes and the shift-mode stage, and slowed 12 meter leaf buffers to 79.5 ps. It refused the
meter's clock root there for setup, not hold: the shift-mode stage's setup repair had brought meter paths within
the 20 ps margin. ``make check-clocks`` on that database read 247.5 to 327.0 ps and 79.5 ps of skew in clk_dp at
SS, and passed with 0.5 ps to spare.
