Release notes
=============

Next release
------------

The sources fix two faults of release 1.1's RTL, which are described with their tests in ``runs/defects.rst``:

- The meter front end registers rx_out once more on clk_dp before its clk_d2 handoff. Release 1.1 dropped from
  the meter an RX word that came one clk_dp cycle after the previous one across a clk_d2 edge, which the cadence
  rule allows, and set status bit 4 (meter overrun).
- The refused outcome of a table access and the status snapshot are kept through the datapath reset. In release
  1.1 a table access refused by the running engine and met by rst_dp_n could end with ``done``, with a write lost
  or a read returning the word of the previous read.

The interface page also gives several rules that it left open before: outputs while rx_out_valid is low, where each
setting of a new set first acts, the bounds of the settings and table transfers, ignored register bits, and the
rules of tbl_cmd, the busy bit and the snapshot. The new layout is not signed off yet (see the README).

Release 1.1
-----------

Release 1.1 adds a canceller bypass for each receive branch, made as an ECO on release 1.0's signed-off database.
It is commit cd24fde, signed off: ``make -j2 signoff NUM_CORES=8`` from a clean checkout with an empty build folder
(run clean-3) rebuilt release 1.0 from RTL to GDS and signed it off again (``SIGNOFF PASS pimc: 27 passed``), made
the ECO and signed it off with its own configuration (``SIGNOFF PASS pimc-eco: 28 passed``), and ``signoff run
signoff/pimc-eco.toml --release`` on the ECO's database (run release-1.1b) ended ``SIGNOFF PASS pimc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``. Release
1.0's RTL, flow scripts, Makefile stages and ``signoff/pimc.toml`` are unchanged, so ``make`` still rebuilds release
1.0 exactly: run clean-3's stage keys and stage databases equal run clean-2's. The records are in
``runs/release.rst``.

The change
~~~~~~~~~~

``ctrl`` (0x01) gains bits 5:2, ``bypass[3:0]``, one bit for each receive branch, reset 0 and read back as
written. A branch is bypassed while the applied ``cancel`` is 1, its applied bypass bit is 1 and the applied
``run`` is 0. Its rx_out word then equals its rx_in word at the same latency of six cycles, and the other branches
are corrected as before. The bits are settings, so they are applied whole in the datapath's next write slot with
``cancel`` and ``run``. Bypass has no effect while ``run`` is 1, because the meter sums every branch and the
engine updates every branch's coefficients. With the bits at 0 the block behaves exactly as release 1.0, and every
release 1.0 bench run passes unchanged. The specification, interface, model, bench, RTL and reset sweep of release
1.1 are one patch, ``eco/release-1.1.patch``, and ``make eco-source`` applies it to a copy of the sources in
``build/release-1.1/source``, where you find release 1.1's ``doc/interface.rst`` and ``doc/spec.rst``.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the flow's settings, and ``eco/netlist_diff.py`` compares it with release
1.0's synthesis register by register. Every start net that the patch reuses is proved equal to its patched net (an
ABC sweep, then Yosys SAT), so only logic that differs is copied. Sign-off's frozen check on the ECO's routed
database (run clean-3) passed with these figures:

=============== ======= =====================================================================================
Figure          Value   Cells
=============== ======= =====================================================================================
cells_added     260     24 flip-flops and 225 gates of the patch, 2 buffers on the new select of the rank 4 sum
                        bits, 5 buffers ahead of ring inputs and 4 other hold buffers
cells_removed   143     136 start gates left without loads and 7 repair buffers on their nets
cells_resized   0
cells_moved     0
nets_rerouted   3,035   the patch's nets, the clock leaves with new sinks, and the nets of neighbouring cells
=============== ======= =====================================================================================

The new flip-flops hold the bypass bits of the register file, held set, copy, applied set and snapshot in the ring
and the bypass copy beside the canceller enable in the RX path. Each is a scan flip-flop on an existing leaf of
its own clock gate, next to a nearby flip-flop of the same tree in its chain, and no leaf is split. The patch
rewires 38 start pins, the rank 4 registers ``u_rx_path.i4`` and ``q4`` and the ring's read data bits 5:2. Each
new gate that rebuilds a removed one takes its site (96 of 225).

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps from sign-off in run clean-3, release 1.0 from ``signoff/pimc.toml`` and release 1.1 from
``signoff/pimc-eco.toml`` (release 1.0's figures equal run clean-2's):

======================== ============ ==================
Check                    release 1.0  release 1.1 (ECO)
======================== ============ ==================
setup, func, SS          +13.9        +4.7
setup, func, TT          +233.9       +231.3
setup, func, FF          +285.6       +286.4
hold, func, SS           +25.7        +24.6
hold, func, TT           +13.2        +12.4
hold, func, FF           +5.4         +4.9
setup, shift, SS         +6,363.9     +6,364.2
setup, shift, TT         +6,455.8     +6,456.2
setup, shift, FF         +6,504.7     +6,505.6
hold, shift, SS          +1.5         +12.6
hold, shift, TT          +1.6         +7.2
hold, shift, FF          +3.1         +4.9
======================== ============ ==================

Setup at SS is now on ``u_rx_path.i3[1]`` to ``u_rx_path.i4[16]``, release 1.0's subtraction followed by the
patch's select and sum gates (+27.2 ps in release 1.0). In the first, unrouted pass of the ECO that path read -20.2 ps once routed; the second pass buffered the new
36-pin select net for slew (2 buffers) and swapped three cells to a faster threshold voltage, and read +10.6 ps
before routing its changes. The shift-mode hold at the ring inputs is +5.5 ps at FF and +12.6 ps at SS (worst on
``ring_in_data[12]``), over the stated margin of 5 ps (``runs/correlation.rst``); release 1.0 had +3.1 ps and +1.5
ps. The worst hold at FF in both modes, +4.9 ps, is on ``u_fir.g_mac[2].u_mac.imag_low_carry[18]`` to
``real_sum[20]`` (+5.4 ps in release 1.0) and on ``u_ring.tbl_wdata[6]`` into a dither table (+5.8 ps in release
1.0). Neither path has a cell of the ECO; the cause of the 0.5 to 0.9 ps was not traced.

What was run
~~~~~~~~~~~~

================== ==================================================== =====================================================
Run                Command                                              Result
================== ==================================================== =====================================================
release-1.1-trial  ``signoff run signoff/pimc-eco.toml`` on an ECO of a SIGNOFF FAIL: 253 nets open, 8 registers differ,
                   development database                                 vectors not found (``runs/release.rst``)
release-1.1        ``make -j2 signoff NUM_CORES=8`` at 22e8d1a, clean   release 1.0: SIGNOFF PASS, 27 passed; the ECO
                   checkout, clean-2's build folder                     stopped in its routed pass (repair_timing, signal 11)
release-1.1-finish the first pass's routed database through the final   SIGNOFF FAIL pimc-eco: 26 passed; failed: slack,
                   report, GDS, views, ``signoff run`` and the checks   electrical, record; every project check passed
eco-tail           the routed passes of commit cd24fde's ECO scripts on setup +4.7 ps, slew and frozen pass; only the
                   that database, route, ``signoff run --only``         pending rows of release 1.1 failed
clean-3            ``make -j2 signoff NUM_CORES=8`` at cd24fde, clean   release 1.0: SIGNOFF PASS, 27 passed; release 1.1:
                   checkout, empty build folder                         SIGNOFF PASS, 28 passed; every project check passed
release-1.1b       ``signoff run signoff/pimc-eco.toml --release`` on   SIGNOFF PASS pimc-eco: 29 passed
                   the ECO database of clean-3
``make ci``        ``.ci/run`` at cd24fde, empty build and HOME         5 passed, 0 failed, 21.2 min
================== ==================================================== =====================================================

What was not run
~~~~~~~~~~~~~~~~

- Release 1.0's project checks in run clean-3, which signs release 1.0 off with ``signoff/pimc.toml`` and runs the
  project checks on release 1.1's database only. Its release 1.0 databases equal clean-2's, where they passed.
- Flat timing of the block in a top level, and any TAPS other than 3.
- ATPG. The scan chains are checked by a shift simulation through every chain.
- An LVS with device extraction and antenna checks, which the kit does not provide.

Open items
~~~~~~~~~~

- ``master_table_power`` in ``signoff/pending``, as in release 1.0: the six master tables are analysed at 3 mW
  each, so the analysed 75.68 mW is 12 mW over the specified power.
- The other known gaps are listed in the README, among them that the ECO's stage keys depend on the checkout's
  folder, so a checkout elsewhere runs the ECO again (with the same result).

Release 1.0
-----------

Release 1.0 is the first hand-off of ``pimc`` to chip integration. Its commit is 1eb08fd. ``make signoff
NUM_CORES=8`` at that commit, from a clean checkout with an empty build folder, rebuilt the block from RTL to GDS
and ended ``SIGNOFF PASS pimc: 27 passed`` with every project check passing (run clean-2), and ``signoff run
signoff/pimc.toml --release`` on its database ended ``SIGNOFF PASS pimc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` (run release-1.0b). Commit c5cef4f, where the
release was first signed off on reused stages, has the same RTL, constraints, flow, scripts and sign-off
configuration. The records are in ``runs/release.rst``.

Delivered
~~~~~~~~~

- The RTL at TAPS = 3, its self-checking testbench and bit-exact model, and the reset sweep bench.
- Constraints for the ``func`` and ``shift`` modes.
- The flow from RTL to GDS with its two ECO passes, which ``make signoff`` runs unattended.
- The hand-off set that ``make views`` writes (:doc:`integration`): GDS, LEF, DEF and ODB, the netlist, SPEF,
  timing models for both modes at SS, TT and FF, the resolved SDCs, the crossing report and a manifest.

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The engine's table read word has no reset. A table read that rst_dp_n met after the engine had answered used
  to end with ``done`` and a word of 0 (``runs/reset_sweep.rst``).
- The ECO runs as a slow pass and a fast pass, each with one corner loaded and its margins stated in the Makefile
  (``runs/correlation.rst``).

What was run
~~~~~~~~~~~~

============== ============================================ ====================================================
Run            Command                                      Result
============== ============================================ ====================================================
clean-1        ``make signoff NUM_CORES=8`` at 781aea6,     every stage in 2 h 24 min; SIGNOFF FAIL on crossings
               clean checkout, empty build folder           alone (the scan_out entry named another flip-flop);
                                                            every project check passed
signoff-1.0    ``make signoff NUM_CORES=8`` at c5cef4f,     SIGNOFF PASS, 27 passed; every project check passed
               same build, every stage reused
release-1.0    ``signoff run signoff/pimc.toml --release``  SIGNOFF PASS, 28 passed
               on the database of clean-1
clean-2        ``make signoff NUM_CORES=8`` at 1eb08fd,     every stage in 2 h 35 min, each database
               clean checkout, empty build folder           byte-identical to clean-1's; SIGNOFF PASS, 27
                                                            passed; every project check passed
release-1.0b   ``signoff run signoff/pimc.toml --release``  SIGNOFF PASS, 28 passed
               on the database of clean-2
============== ============================================ ====================================================

Setup passes by 13.9 ps at SS and hold by 1.5 ps, power is 75.65 mW as analysed, and the standard-cell area is
11,161 um\ :sup:`2` for 88,300 cells after synthesis. The project checks are the four-state reset, the reset sweep
(703 of 703 cases), the floorplan, clock trees and crossings, SLVT share, scan flush, latencies and the read-back
of the hand-off views.

What was not run
~~~~~~~~~~~~~~~~

- Flat timing of the block in a top level. The timing models were read back in a one-instance top only.
- Any TAPS other than 3.
- ATPG. The scan chains are checked by a shift simulation through every chain.
- An LVS with device extraction and antenna checks, which the kit does not provide.

After release 1.0
~~~~~~~~~~~~~~~~~

Commit 95818ba widens sign-off's crossing entry for scan_out from the clk_cfg chain's last flip-flop of this
layout to any ring register, so a placement that ends the chain elsewhere needs no new entry. ``signoff run
--only crossings`` passed 9 of 9 with it on the database of clean-2, whose chain ends on ``u_ring.held_set[68]``,
and on an earlier database of the frozen RTL, whose chain ends on ``u_ring.status_cfg[6]`` and which fails the
entry of release 1.0. ``make signoff`` at that commit reused every stage of clean-2 (run signoff-1.0.1) and
ended ``SIGNOFF PASS pimc: 27 passed``, with every project check passing.

Open items
~~~~~~~~~~

- ``master_table_power`` in ``signoff/pending``: sign-off analyses the six master tables at 3 mW each, since its
  macro power is keyed by macro master and the live tables share theirs. The specified 1 mW each gives 63.65 mW,
  derived from the analysed 75.65 mW.
- Hold passes by 1.5 ps, on a port path in the shift mode at SS that the ECO passes do not time.
- The other known gaps are listed in the README.
