Design review
=============

The plan was read against the requirements before design work, with only the requirements and the plan at hand,
and again later in a second reading. Each row gives the failing case that was shown, its
severity, the fix that is now in the specification, and the test or run that covers it. Bench runs are named by
their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A synchronous reset of toggle-flop dividers stops clk_d2 and clk_d4 from the third clk_dp edge of reset, so
       their domains never sample the reset and stay unknown. Separate synchronizers would also release the
       domains in no fixed order.
     - high
     - Dividers are ICGs enabled by a phase counter. One synchronizer on clk_dp feeds a reset sequencer that
       clears the counter once, lets it run, holds all three resets for at least 16 clk_d4 cycles and releases
       them on one clk_d4 edge.
     - ``reset_dp``, ``reset_both``, four-state reset simulation
   * - DR-2
     - The gated meter and engine clocks are off while their enables are reset, so the units keep old state and
       the first update has a random sign.
     - high
     - Each unit gate is also enabled while its domain is in reset.
     - ``engine`` (start after reset with meter and engine stopped), four-state reset simulation
   * - DR-3
     - After one side alone is reset the ring's registers and the datapath's settings disagree, and a single
       field write resets the others.
     - high
     - Settings cross as one set and are applied in a write slot. A datapath reset makes the ring send the whole
       set again, and a ring reset reloads the register file from the datapath's set before writes are accepted.
     - ``reset_dp``, ``reset_cfg``, ``cfg_reset_odd``
   * - DR-4
     - At power-up the live tables hold garbage that the estimate subtracts, so rx_out saturates.
     - medium
     - The canceller enable resets to off and forces the estimate to zero. A copy command writes master into
       live without dither.
     - ``bypass``
   * - DR-5
     - The plan's TX to output budget had 0 to 2 cycles of margin once counted at the ports.
     - medium
     - Both budgets are counted at the ports. The table read runs in parallel with the product and mixer stages.
       The allocation in the specification reaches rx_out at cycle 20 of 32.
     - ``latency`` (FIGURE tx_latency)
   * - DR-6
     - A plain 2-bit counter makes clk_d4 rise on clk_d2's falling edge, so a clk_d4 to clk_d2 path has half the
       time that the SDC assumes.
     - high
     - Both divided clocks are ICG outputs and rise on the same clk_dp edge. The SDC states ``-edges``.
     - RTL assertion in the clock generator (every run), crossing report
   * - DR-7
     - Counted from capture edge to launch edge, six ranks give seven cycles at the ports.
     - high
     - Six register ranks, both port registers included, so a word driven in cycle *n* leaves in cycle *n* + 6.
     - ``latency`` (FIGURE rx_latency), every run's scoreboard
   * - DR-8
     - A delay stage on clk_dp matched to a flip-flop divider leaves too little of the 350 ps for the tree.
     - high
     - No padding on clk_dp. The divided trees are one ICG later.
     - insertion and skew script in ``make signoff``
   * - DR-9
     - A 28 um middle band cannot hold the four MACs between their live tables.
     - medium
     - Live-table pairs are spread along the rows with gaps sized from the MAC area, and the master tables and
       dither stores move east.
     - first placement run, floorplan check in CI
   * - DR-10
     - Utilization counted before scan replacement reads about 58% at placement.
     - low
     - Starting utilization is counted at the start of global placement on scan-replaced cells, taps and macros.
     - floorplan check in CI
   * - \-
     - rx_out against its 450 ps output delay at SS when timed from the pin. Not a fault, since port budgets count
       from the mean clock arrival at the port registers.
     - none
     - None needed.
     - sign-off timing of the rx_out ports

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - When uplink traffic ends and framer_idle rises, the decimators still hold traffic, which is counted as idle
       residual power and can decide the update.
     - high
     - An idle tag travels with each residual word through both decimators. An output counts only if all 64
       words of its span were idle and arrived after the meter was armed.
     - ``meter_idle``
   * - R2-2
     - The write slot was undefined. A counter started at reset can land on a sample after a reset in mid-traffic,
       and a slot defined by eight TX words never comes while TX is silent.
     - medium
     - A write slot is any clk_d2 cycle in which no TX word enters the estimate path. The radio must leave one in
       every nine.
     - ``slot``
   * - R2-3
     - A ring reset alone flips the settings request toggle, so the datapath applies the ring's defaults and
       cancellation stops in traffic.
     - high
     - A four-phase handshake replaces the toggle. The ring's reset level is synchronized to the datapath, which
       discards a set copied while it is seen and ignores the request until it clears.
     - ``cfg_reset_odd``, ``reset_cfg``
   * - R2-4
     - Clearing a running phase counter with both gates enabled at phase 0 makes a divided cycle one clk_dp period
       long, which can corrupt an SRAM write.
     - high
     - clk_d2 is enabled at phases 1 and 3 and clk_d4 at phase 3, so a clear to 0 only lengthens a cycle.
     - RTL assertions in the clock generator (no clk_d2 cycle shorter than two clk_dp cycles, every clk_d4 edge
       a clk_d2 edge) in every bench run, ``reset_dp``

Release 1.1 review
------------------

The per-branch bypass of release 1.1 changes the architecture, so the change and its ECO plan were read against
the requirements in the same way before the patch was written. The change and its ECO are described in
:doc:`release_notes`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - A branch bypassed while the engine runs. The meter sums every branch's residual into one dwell, so the
       bypassed branch's uncorrected power swamps the other branches' differences, and the engine keeps updating
       that branch's master coefficients from a residual that they no longer steer, so they drift.
     - high
     - Bypass acts only while the applied ``run`` is 0. The bits are held while ``run`` is 1 and take effect in
       the write slot that applies ``run`` at 0. The interface states the outcome when both change in one set.
     - bench run ``bypass,branch_bypass`` (bypass with ``run`` at 1, ``run`` and bypass in one set, ``run``
       falling with bypass bits set), model vectors ``model_bypass``
   * - R11-2
     - Release 1.0's RTL and scripts edited in place for the change. ``make`` then no longer rebuilds the signed-off
       database, so nothing shows that the ECO started from it, and the frozen check compares against another
       layout.
     - high
     - Release 1.0's files stay as they are. The RTL, bench, model and documents of release 1.1 are one patch in
       ``eco/`` that make applies to a copy, and ``make signoff`` rebuilds and signs off release 1.0 before the
       ECO, recording every stage key and database checksum.
     - ``make stage-record`` in the release run, sign-off of ``signoff/pimc.toml`` in the same run (run clean-3:
       every key and stage database equal to release 1.0's run clean-2, ``SIGNOFF PASS pimc``)
   * - R11-3
     - The flow's own ECO passes (``flow/eco.tcl``) split clock leaves, legalize with every cell free and route
       neighbours again. Run against a frozen placement and clock tree they move start cells and add clock
       buffers, which the frozen check fails.
     - high
     - The release 1.1 ECO has its own scripts. Every start cell is locked while the new cells are legalized, new
       flip-flops hang on existing leaves of their clock, no leaf is split, and repair touches only new cells and
       the nets that the patch changed.
     - sign-off ``frozen`` of ``signoff/pimc-eco.toml`` (cells_moved goal 0; run clean-3: 0 moved, 0 resized)
   * - R11-4
     - A shift-mode hold repair of the ring inputs timed with the stock clock-gate view, with no correlation at SS
       and no margin. With the test enable held at 1 that view passes no clock edge through a gate, so paths into
       gated registers read up to 92 ps off at SS, and a repair to 0 ps leaves nothing for the wires that the
       ECO routes again.
     - medium
     - The ECO times shift mode with run-time Liberty copies whose clock-gate arcs have no ``when`` condition, as
       sign-off does. Shift mode at SS and FF was correlated with sign-off, and the port paths are repaired to a
       margin of 5 ps taken from that record.
     - ``runs/correlation.rst`` (Shift mode at SS and FF), sign-off ``slack`` in shift mode (run clean-3: ring
       inputs +5.5 ps at FF and +12.6 ps at SS)
   * - R11-5
     - The reset sweep keeps its own copy of the settings type. With four new bits its hierarchical reads of the
       applied set would be truncated or shifted, so the sweep would silently drop the bypass bits or misread
       every field below them.
     - medium
     - The sweep imports the settings type and its defaults from the RTL package, draws ``ctrl`` writes over bits
       5:0, and fails when the width of a hierarchical read differs from the type.
     - ``make check-reset-sweep`` on the patched copy, ``tests/reset_sweep_selftest.sh``

Release 1.2 review
------------------

Release 1.2 lays release 1.1's function out again for lower power on the same outline and pins. The change was
read against the requirements and release 1.1's records before the layout work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - A power goal on sign-off's ``power_mw`` counts the SRAMs as cell power. The fakeram views add their clock
       and leakage power, and the table figure adds 40 mW on top, so about 57 of 75.7 mW belong to the SRAMs and
       no cell measure can reach a 12% cut of the total.
     - high
     - The goal ``cell_power_mw`` is ``power_mw - macro_power_mw``, at most 88% of release 1.1's 18.955 mW.
       SRAM clock gating, if any, is reported apart as an estimate.
     - sign-off ``goals`` (``signoff/pimc.toml``), ``runs/power.rst``
   * - R12-2
     - The shift-mode ring inputs hold their 5 ps margin only through release 1.1's ECO repair. A new layout from
       RTL has no such pass, and release 1.0's flow left ring_in_data[3] at +1.5 ps at SS.
     - high
     - The flow gets a stage after its last clock-tree and threshold change that times shift mode at SS and
       then FF, with the clock-gate Liberty copies, and buffers each ring input path below 5 ps.
     - ``make shift_hold``, sign-off ``slack`` in shift mode
   * - R12-3
     - A new clock gate on a register group adds an ICG delay to its tree, may break setup on the enable path
       and hold into the group, pushes the balanced trees toward the insertion limits, and is missed by SDC,
       tree and scan scripts that list the five existing gates by name.
     - high
     - Gates are named for their domain (``u_gate_d2_*``, ``u_gate_d4_*``), and the SDC, the tree script, the
       floorplan and the scan stitcher find them by that name. No gate goes on the clk_dp MAC registers. Each
       gate's enable comes from a register of its own domain, and its registers lose their load enables, so a
       wrong enable fails the bench.
     - bench and mutants on the RTL, sign-off ``slack``, ``clocks``, ``crossings``, ``make check-clocks``
   * - R12-4
     - Ordering the chains by clock leaf before the tree exists orders them by a guess. The SRAM input hold
       buffers come from SRAM clock pins that arrive up to 62 ps after their launching registers at SS, which no
       chain order touches.
     - medium
     - The chains are stitched by location after global placement as before and ordered again by leaf after the
       tree is built and before repair. SRAM input hold is counted apart in ``runs/power.rst``.
     - ``make check-scan``, hold buffer counts in ``runs/power.rst``
   * - R12-5
     - Operand isolation on the multipliers judged by sign-off's activity. That activity counts no glitches, so
       the saving is overstated, while the isolating gates add their own toggles and setup delay on the MAC paths.
     - medium
     - Dropped. No operand isolation is built.
     - none needed
