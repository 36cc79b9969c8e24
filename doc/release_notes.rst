Release notes
=============

Release 1.1
-----------

Release 1.1 adds a canceller bypass for each receive branch, made as an ECO on release 1.0's signed-off database.
It is not signed off yet. Release 1.0's RTL, flow scripts, Makefile stages and ``signoff/pimc.toml`` are
unchanged, so ``make`` still rebuilds release 1.0 exactly, and in the same run that made the ECO release 1.0
signed off again (``SIGNOFF PASS pimc: 27 passed``, run release-1.1 at commit 22e8d1a). The records are in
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
database (run release-1.1-finish) passed with these figures:

=============== ======= =====================================================================================
Figure          Value   Cells
=============== ======= =====================================================================================
cells_added     255     24 flip-flops and 225 gates of the patch, 2 ring input and 4 other hold buffers
cells_removed   143     136 start gates left without loads and 7 repair buffers on their nets
cells_resized   0
cells_moved     0
nets_rerouted   2,986   the patch's nets, the clock leaves with new sinks, and the nets of neighbouring cells
=============== ======= =====================================================================================

The new flip-flops hold the bypass bits of the register file, held set, copy, applied set and snapshot in the ring
and the bypass copy beside the canceller enable in the RX path. Each is a scan flip-flop on an existing leaf of
its own clock gate, next to a nearby flip-flop of the same tree in its chain, and no leaf is split. The patch
rewires 38 start pins, the rank 4 registers ``u_rx_path.i4`` and ``q4`` and the ring's read data bits 5:2. Each
new gate that rebuilds a removed one takes its site (96 of 225).

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps from sign-off (release 1.0, run clean-2; release 1.1, run release-1.1-finish):

======================== ============ ==================
Check                    release 1.0  release 1.1 (ECO)
======================== ============ ==================
setup, func, SS          +13.9        -20.2 (2 endpoints)
setup, func, FF          +285.6       +286.2
hold, func, SS           +25.7        +24.7
hold, func, TT           +13.2        +12.5
hold, func, FF           +5.4         +4.9
setup, shift, SS         +6,363.9     +6,363.1
hold, shift, SS          +1.5         +11.3
hold, shift, TT          +1.6         +6.8
hold, shift, FF          +3.1         +3.9
======================== ============ ==================

The setup miss is on ``u_rx_path.i3[1]`` to ``u_rx_path.i4[15]``, release 1.0's subtraction followed by the
patch's select and sum gates (+27.2 ps in release 1.0). The worst shift-mode hold is now on ``ring_in_data[11]``,
whose buffer was placed before routing, and it is under the stated margin of 5 ps at FF.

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
``make ci``        ``.ci/run`` at 22e8d1a, empty build and HOME         5 passed, 0 failed, 26.6 min
================== ==================================================== =====================================================

What was not run
~~~~~~~~~~~~~~~~

- The second, routed pass of the ECO to its end, and the release run of release 1.1.
- An empty-build ``make signoff`` at a release 1.1 commit. The run reused release 1.0's stages from the empty-build
  run clean-2, whose keys and checksums it recorded.
- Flat timing of the block in a top level, and any TAPS other than 3.
- ATPG. The scan chains are checked by a shift simulation through every chain.
- An LVS with device extraction and antenna checks, which the kit does not provide.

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
