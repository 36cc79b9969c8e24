Release notes
=============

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
