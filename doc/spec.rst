Mistletoe-PIMC specification
============================

Mistletoe-PIMC cancels the passive intermodulation that the two downlink carriers of a four-branch dual-band FDD
radio raise in its uplink band. It builds third-order basis terms from the TX reference, moves them to the uplink
offset, filters them with coefficients looked up by branch and envelope bin, and subtracts the estimate from each
uplink sample. An SPSA tuner adjusts the coefficients from the residual power that a narrowband meter measures in
the idle windows of the uplink frame. Release 1.1 adds a bypass of the correction for each receive branch. The block
is ``pimc``, hardened flat in ASAP7. What is seen at its ports and registers is given in :doc:`interface`. This page
gives the clocking, the pipeline and its budgets, the memories, the resets and the floorplan.

Rates
-----

The TX reference and the RX samples arrive time-multiplexed over the four branches, one branch-sample per clk_d2
cycle in eight cycles of nine. A frame of nine clk_d2 cycles is 18 clk_dp cycles (16.28 ns) and carries eight
samples, so the aggregate rate is 491.52 MS/s and each branch runs at 122.88 MS/s. The ninth cycle carries no
sample and is the write slot. A rewrite of the 256 entries of the live tables takes 256 write slots, which is
2,304 clk_d2 cycles at the full rate.

Clocks
------

========= ===================== ============= ==========================================================
Clock     Source                Period        Use
========= ===================== ============= ==========================================================
clk_dp    pin, south centre     904.2 ps      ports, FIR multipliers, RX path, clock generator
clk_d2    ICG off clk_dp        1,808.4 ps    basis builder, mixer, tap delay, live tables, meter front end
clk_d4    ICG off clk_dp        3,616.8 ps    SPSA engine, master tables, dither stores, meter back end
clk_cfg   pin, north            10 ns         ring node and register file
========= ===================== ============= ==========================================================

A 2-bit phase counter on clk_dp counts 0 to 3. The clk_d2 gate is enabled in phases 1 and 3 and the clk_d4 gate in
phase 3, so both divided clocks are pulses of the clk_dp high phase whose rising edges are clk_dp rising edges, one
ICG delay later, and every clk_d4 edge is a clk_d2 edge. A clear of the counter to 0 can only lengthen a divided
cycle, never shorten it. The SDC defines the divided clocks as generated clocks on the ICG outputs with
``-edges {1 2 5}`` and ``-edges {1 2 9}``.

The meter front end, meter back end and engine have gated clocks of their own. Each is a further ICG off the same
clk_dp trunk, enabled by the phase and by the unit's enable, and belongs to clk_d2 or clk_d4 in the SDC. Each unit
gate is also enabled while its domain is in reset, so that the reset reaches those flip-flops.

Seven more gates stop the clock of registers that load on few edges of their clock. They are built like the unit
gates, and each is enabled by the phase of its domain and by the load of its registers, which a clk_d2 or clk_d4
register of the unit drives. The snapshot's gate is held closed while rst_d4 is asserted, because the snapshot is
kept through that reset. The gates carry their domain in their names (``u_gate_d2_*`` and ``u_gate_d4_*``, the
unit gates included), and the SDC, the clock tree script and the scan stitcher find them by name.

========================== ======== ============================================= ========== ===========================
Gate                       Domain   Registers                                     Flip-flops Enabled
========================== ======== ============================================= ========== ===========================
u_gate_d2_history0 to 3    clk_d2   term history of one branch in the tap delay   128 each   2 clk_d2 cycles of 9
u_gate_d2_copy             clk_d2   settings copy in the ring                     128        once a settings write
u_gate_d2_applied          clk_d2   applied settings                              128        once a settings write
u_gate_d4_snapshot         clk_d4   status and settings snapshot                  244        once a status read
========================== ======== ============================================= ========== ===========================

These registers are 884 of the 6,197 flip-flops. In release 1.1 their clock pins and clock leaves drew about
0.8 mW of the 19.0 mW that the standard cells draw at TT on the workload, while their data changed on under 3% of
their clock edges (``runs/power.rst``). The clk_dp registers of the MAC units, from operand to sum, get no gate:
an ICGx4 takes 38 to 57 ps at SS against their 4.7 ps of setup slack, and balancing the rest of clk_dp to it would
take the tree past its 350 ps insertion limit.

In shift mode ``test_mode`` drives the test enable of every ICG, which bypasses the dividers, and selects clk_dp for
the clk_cfg tree, so every flip-flop shifts on the clk_dp pin at 100 MHz.

============================== ========================= =====================================================
Tree                           Insertion delay limit     Plan
============================== ========================= =====================================================
clk_dp                         350 ps from the pin       260 to 320 ps
clk_d2, clk_d4, gated branches 420 ps from the pin       clk_dp plus one ICG
Skew                           80 ps                     within each domain, and between launch and capture at
                                                         every crossing of clk_dp, clk_d2 and clk_d4
============================== ========================= =====================================================

Pipeline
--------

A TX word is captured by its port register and handed to clk_d2 by a staging register. At the clk_dp edge that
falls inside a clk_d2 cycle the staging register copies the port register. At each clk_d2 edge the basis input
rank takes the port register if it holds a word, and the staging register otherwise. A word captured at a clk_d2
edge therefore waits one clk_dp cycle longer than one captured between them, which is its worse phase.

The estimate path then runs three clk_d2 stages: the squares and the envelope, the basis products, and the
mixers. The tap delay keeps, per branch, the last TAPS mixed terms and bins and forms the tap vector. The live
tables are addressed from the bin history in parallel with the mixer stage, so their read data and the tap vector
are valid in the same clk_d2 cycle.

Each FIR multiply-accumulate unit *k* takes tap *k* of term 0 at the clk_dp edge inside that cycle and tap *k* of
term 1 at the next clk_d2 edge, with the live-table read data and the tap vector both launched on clk_d2 into its
clk_dp input registers. The unit forms the 16 × 8 partial products in one rank and compresses them to a
carry-save pair for each complex part in the next. The adder tree sums term 0 over all taps in the rank in which
the MAC units finish term 1, adds term 1 in the next, and the estimate register takes the only full carry add of
the path with the rounding, and holds the result for one clk_d2 cycle, at a fixed phase.

The RX path crosses the die from west to east in six ranks. The subtraction is in the fourth, where the RX word meets
the estimate register. Because the estimate is held for both clk_dp phases, an RX word in either phase finds the
estimate of its TX word there when the reference lead is 14 clk_dp cycles.

The meter front end registers rx_out once more on clk_dp and hands it to clk_d2 through a staging register built
like the TX capture's. rx_out leaves the RX path five clk_dp cycles after the RX port register, and the extra rank
makes that six, so the handoff pairs the clk_dp cycles of a clk_d2 cycle as the RX port register does. Every word
of a stream that keeps the cadence rule then reaches the first decimator, in either phase.

Branch bypass
~~~~~~~~~~~~~

Four bypass bits in ctrl, one for each branch, travel in the settings set and are applied with ``cancel`` and
``run`` in one write slot, so that every branch sees a change at the same sample. A word of a bypassed branch has
its estimate forced to zero, as with ``cancel`` at 0, and keeps the six-cycle RX latency. The estimate path, the
tables, the meter and the engine do not depend on the bypass bits. The bypass is masked while the applied ``run`` is
1, because the meter sums the residual of every branch into one dwell and the engine updates every branch from it.
The rules at the ports, with ``run`` and the bypass bits changing together, are given in :doc:`interface`.

Latency budgets
~~~~~~~~~~~~~~~

Both budgets are counted at the ports. A word driven in clk_dp cycle *n* is captured at edge *n* + 1. The table
gives the edge at which each rank captures the word, for a TX word in its worse phase.

=============================== ======== ==================== ================================
Rank                            Clock    Edge (TX word at n)  RX budget
=============================== ======== ==================== ================================
TX port register                clk_dp   n+1
Staging register                clk_dp   n+2
Basis input                     clk_d2   n+3
Squares, envelope               clk_d2   n+5
Basis products, bin             clk_d2   n+7
Mixed terms, table address      clk_d2   n+9
Tap vector, table read          clk_d2   n+11
MAC input (term 0, term 1)      clk_dp   n+12, n+13
MAC partial products            clk_dp   n+13, n+14
MAC complex sums                clk_dp   n+14, n+15
Adder tree (term 0, both terms) clk_dp   n+15, n+16
Estimate register               clk_dp   n+17
RX port register (rank 1)       clk_dp   n+15                 RX word driven at n+14
RX transport (ranks 2, 3)       clk_dp   n+16, n+17
RX subtraction (rank 4)         clk_dp   n+18
RX saturation (rank 5)          clk_dp   n+19
rx_out register (rank 6)        clk_dp   n+20                 6 cycles from rx_in
=============================== ======== ==================== ================================

The TX reference reaches rx_out by edge *n* + 20 against a budget of 32, so 12 cycles are held in reserve.
TAPS = 5 adds one input per adder-tree level and fits the same two ranks. A third multiplier rank in the MAC costs
one cycle, and a third clk_d2 rank in the basis builder or mixer costs two. Every stage added later is charged to
this table, and the reference lead in :doc:`interface` moves with it.

Memories
--------

=============== ============ ================ ========= ===================================================
Memory          Count        Macro            Clock     Content
=============== ============ ================ ========= ===================================================
Live table      2 × TAPS     fakeram7_256x32  clk_d2    {branch, bin}, {I, Q}. Read in every sample slot,
                                                        written in write slots
Master table    2 × TAPS     fakeram7_256x32  clk_d4    tuned coefficients, read and written by the engine
                                                        and the ring
Dither store    2 (4 at 5)   fakeram_256x64   clk_d4    signs for eight iterations
=============== ============ ================ ========= ===================================================

TAPS is 3, which came nearest the planned size of 50,000 cells in trial synthesis at 3, 4 and 5 taps (88,951,
98,455 and 109,926 cells). The block therefore has 14 macros: six live tables, six master tables and two dither
stores.

Every macro sits behind a wrapper. The fakeram models are typical only, so sign-off derates them by 10% and the
figures that rest on them are estimates.

A write slot is found in the pipeline itself. A clk_d2 cycle that enters the basis input rank with no word stays
empty down to the table read rank, where the live-table writer uses it. The engine hands one address of new
coefficients to the writer at a time, by a toggle request on clk_d4 that the writer answers on clk_d2, and the
writer writes all 2·TAPS live tables at that address in the next empty slot.

The master tables and dither stores are single-port. The engine owns them while it runs. The ring reaches them
through a handshake that the engine serves only while it is stopped.

Settings and status crossings
-----------------------------

The settings cross from clk_cfg as one set, held stable under a four-phase request and acknowledge whose request
is synchronized on clk_d2. The datapath copies the set when it sees the request and applies it in its next write
slot. The ring's own reset state is synchronized to clk_d2 as a level, and the datapath commits a copied set only if
that level was clear when it copied and is still clear after the synchronizer delay. While the level is set the
datapath ignores the request.

The datapath's reset state is synchronized to clk_cfg. When it falls, the ring sends the whole set again. After a
ring reset the register file is reloaded from the datapath's applied set, which the status snapshot carries, and
settings writes answer busy until then. Status, results and the applied set cross back as a snapshot under a second
four-phase handshake, refreshed continuously. Table access crosses under a third one, synchronized on clk_d4.

The snapshot, the outcome of a table access and the table read word have no reset on clk_d4. The ring takes them
once its synchronizer has seen the acknowledge, which can be after rst_dp_n has already cleared the acknowledge, so
a reset there would hand the ring cleared values. The first snapshot after the reset carries the reset status.

Resets
------

rst_dp_n has one synchronizer, on clk_dp. The reset sequencer on clk_dp clears the phase counter once when the
synchronized reset is first seen and then lets it run, so clk_d2 and clk_d4 keep running. It drives the clk_dp,
clk_d2 and clk_d4 resets as ordinary timed paths from registers in each domain, holds them until the synchronized
pin has been high for 16 clk_d4 cycles, and releases all three at one clk_d4 rising edge. rst_cfg_n has
its own synchronizer on the clk_cfg tree. The minimum lengths and what each reset does alone are given in
:doc:`interface`.

Resets in a transfer
~~~~~~~~~~~~~~~~~~~~

Either reset, or both, can meet a transfer between clocks in any of its cycles. The table gives what you see once
both sides are out of reset, the register file has reloaded and no settings transfer is in flight. It holds for a
reset of its minimum length or longer, starting in any cycle of the transfer, and "both" means the two pins fall
together.

=================== ================================ ================================ ===========================
Transfer            rst_dp_n                         rst_cfg_n                        Both
=================== ================================ ================================ ===========================
Settings set        The datapath returns to its      The datapath keeps the old set   Both sides return to their
                    defaults, then applies the       or applies the new one whole,    defaults. The set in flight
                    register file's set whole.       and the register file reloads    is lost.
                                                     that set.
Status snapshot     The next snapshot carries the    The next snapshot carries the    As for rst_dp_n.
                    datapath's reset status, with    datapath's status with its
                    the sticky flags, iter, P+ and   sticky flags, and its applied
                    P− at 0.                         set.
Table write         The access is served after the   The table holds the old or the   As for rst_cfg_n.
                    reset and ends with ``done``.    new word, whole. tbl_status
                                                     reads 0.
Table read          The access is served after the   tbl_status reads 0.              As for rst_cfg_n.
                    reset and ends with ``done``,
                    with the table's word in
                    tbl_data.
Live-table copy or  The pass is abandoned and is     The pass runs to its end, once.  As for rst_dp_n.
rewrite             not repeated. Each address holds
                    its old or its new words in all
                    2·TAPS live tables.
Meter words         Words waiting for the back end   No effect.                       As for rst_dp_n.
                    are lost. The first word after
                    the reset reaches it whole.
=================== ================================ ================================ ===========================

The bypass bits are part of the settings set and follow its row. The datapath never applies part of a set's
bypass bits.

A table access that the running engine has refused ends with refused and leaves the table unchanged when rst_dp_n
meets the refusal on its way back to clk_cfg. Only if the reset clears the acknowledge before the ring's
synchronizer has taken it does the ring keep waiting, and the access is then served after the reset and ends with
done.

No side takes a transfer while it is in reset. The datapath acknowledges no set, snapshot or table request while
rst_d2 or rst_d4 is asserted, and it applies no set and takes no table request while the ring reset level is set.
After a ring reset, a write to tbl_cmd can answer busy for a few clk_cfg cycles, until the datapath side of an
interrupted access has closed. The first access that it accepts is served normally.

Timing exceptions
-----------------

No false path or multicycle path lies between clk_dp, clk_d2 and clk_d4. The exceptions of the SDC cover only
asynchronous inputs, the clk_cfg crossings and the scan ports, and each has its reason beside it in the SDC.

============================================ ========================================================================
Exception                                    Reason
============================================ ========================================================================
rst_dp_n and rst_cfg_n into their            Asynchronous at the pin. A one-period bound, no hold check.
synchronizers
clk_cfg to clk_d2 and clk_d4, and back       Synchronized requests and acknowledges, and data held still until the
                                             handshake has crossed. A bound of one destination period, no hold
                                             check.
scan_in and scan_out in func                 scan_en is held at 0, so the chains carry no data.
D inputs of the clk_cfg crossings in shift   Every tree carries clk_dp in shift mode, so these are paths inside one
                                             clock. With scan_en held at 1 the SDFH flip-flop takes SI, and its
                                             next state (SE ? SI : D, by the cell's Liberty function) does not
                                             depend on D, so a hold miss on D cannot change any state. A one-period
                                             bound is kept.
============================================ ========================================================================

Test
----

Every flip-flop, the phase counter and the synchronizers included, is a scan flip-flop (SDFH, whose QN output
inverts the chain). Eight chains, each within one clock tree, are stitched by location after global placement, and
no chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is 2.2 times as wide as it is tall, with the long side west to east, and is sized for 54% starting
utilization. That is counted at the start of global placement, as the area of the scan-replaced standard cells,
taps and macros over the core area.

The outline that follows from it, and that the block's LEF carries, is:

=============== ============================ ====================
Outline         Size (um)                    Area (um\ :sup:`2`)
=============== ============================ ====================
Core            262.548 x 119.340            31,332
Die             266.868 x 123.660            33,001
Core margin     2.16 on each side            \-
=============== ============================ ====================

The core is 2.2 times as wide as it is tall (262.548 / 119.340 = 2.20), and the die adds a margin of 2.16 um on
each side. These are the figures of the routed database (run route-frozen), where sign-off reads the same die and
core areas.

The block as built at TAPS = 3 has these sizes, measured in run clean-1 (commit 781aea6) by sign-off and by the
project's checks:

============================== ====================== =========================================================
Quantity                       Value                  Measured by
============================== ====================== =========================================================
Cells after synthesis          88,300                 sign-off ``size``
Standard cells, final layout   88,540                 ``make check-slvt``, fill and taps excluded
SRAM macros                    14                     six live, six master, two dither
Standard-cell area             11,161 um\ :sup:`2`    sign-off ``cell_area_um2``, without fill, taps and SRAMs
SRAM area                      5,618 um\ :sup:`2`     12 x 351.12 and 2 x 702.24 um\ :sup:`2`
Starting utilization           53.73%                 ``make check-floorplan``
============================== ====================== =========================================================

Term 0 has its live tables, master tables and dither store in the north macro row, and term 1 in the south row.
Both rows are flush with the core edge. The fakeram pins all lie on the macro's west edge on M4, so macros are
placed in pairs, one mirrored, facing a shared channel. MAC *k* sits between live tables (0, *k*) above and (1, *k*)
below, with its clk_dp input registers at the macro pins. The master tables and dither stores, which have no
one-cycle path to the MACs, lie toward the east end. The RX path crosses the whole outline in the middle band, and
the estimate converges on it from both rows. A channel at the centre of both rows carries the clock trunk from the
south pin to the clock generator.
