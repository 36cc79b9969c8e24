Reset sweep
===========

The reset sweep asserts rst_dp_n alone, rst_cfg_n alone, and both pins together, each at its minimum length (8
clk_dp and 4 clk_cfg cycles). It does this in every cycle of each transfer between clocks, counted in the faster
clock of the transfer. Before each case the bench writes random settings, lets random sample traffic run for a
random time, and starts the reset in a random clk_dp cycle of the swept cycle. After each case it checks the
outcome that the specification gives under "Resets in a transfer". While every case runs, monitors check that no
side takes a transfer in its reset, that the applied set is only ever the old, the new or the default set, that
every RX word is dropped or passed as the reset rules allow, and that every live-table write and meter word
arrives once and unchanged. The bench is ``tb/sweep/reset_sweep_tb.sv``. It runs on the RTL in Verilator,
and ``scripts/reset_sweep.sh`` (``make check-reset-sweep``) builds and runs it.

The first run recorded here is ``make check-reset-sweep SWEEP_SEED=20261225`` on the RTL of commit 46ce006. It took 38 s
on four threads, and its largest process (the C++ build) used 489 MB. The runner printed:

::

    table_read  rst_dp_n       44     30     14
    reset_sweep: table_read has failures or no summary, log /work/main/build/checks/reset_sweep/table_read.log
    [41400.046 ns] error: table_read rst_dp_n offset 14: table read across rst_dp_n gave 00000000, table holds 20546e14
    reset_sweep: 38 s, seed 20261225
    703 cases, 689 passed, 14 failed
    reset_sweep: FAIL

Cases
-----

The offsets cover one transfer measured without a reset at the start of each group, and the group fails if the
window is shorter than that transfer.

============ ========================================== ====== ======= ========== ========== ==========
Group        Transfer                                   Clock  Offsets rst_dp_n   rst_cfg_n  Both
============ ========================================== ====== ======= ========== ========== ==========
settings     settings set, clk_cfg to clk_d2            clk_d2 64      64 of 64   64 of 64   64 of 64
snapshot     status and applied set, clk_d2 and clk_d4  clk_d2 56      56 of 56   56 of 56   56 of 56
             to clk_cfg
table        table write, clk_cfg and clk_d4            clk_d4 44      44 of 44   44 of 44   44 of 44
table_read   table read, clk_cfg and clk_d4             clk_d4 44      30 of 44   44 of 44   44 of 44
live         live-table copy, clk_d4 to clk_d2          clk_d2 16      16 of 16   16 of 16   16 of 16
meter        meter words, clk_d2 to clk_d4              clk_d2 8       8 of 8     8 of 8     8 of 8
============ ========================================== ====== ======= ========== ========== ==========

One transfer took 46, 39, 32, 8 and 2 cycles in the settings, snapshot, table, live and meter groups. The outcomes
were spread over both sides of each rule. After rst_cfg_n the datapath held the new set in 56 cases and the old set
in 8, and the first settings write after the ring reset was answered busy in 32 of those cases. A table write hit by
rst_cfg_n or by both resets landed whole in 75 cases and was dropped whole in 13. A copy hit by rst_dp_n left
between 14 and 239 of the 256 addresses new, each of them whole. RX words resumed at most 71 clk_dp cycles after
rst_dp_n rose, against the 80 that the specification allows.

Refused table access
--------------------

The groups refused_write and refused_read were added later (``runs/defects.rst``). Each starts a table access that
the running engine refuses, and starts each reset in every clk_dp cycle of a 96-cycle window from the cycle in
which the datapath takes the request, since one refused transfer takes 81 cycles. With the same seed on the RTL of
commit de0b13a the sweep ran 1,279 cases and all passed, in 144 s:

============== ========== ========== ==========
Group          rst_dp_n   rst_cfg_n  Both
============== ========== ========== ==========
refused_write  96 of 96   96 of 96   96 of 96
refused_read   96 of 96   96 of 96   96 of 96
============== ========== ========== ==========

With rst_dp_n, 93 writes and 92 reads ended refused with the table unchanged. The others, where the reset cleared
the acknowledge before the ring took it, were served after the reset and ended done. On the RTL of commit f956fea
40 of these cases failed.

Snapshot hold
-------------

A monitor checks in every case that ``u_ring.held_snapshot_status`` and ``u_ring.held_snapshot_settings`` do not
change while the ring is taking them, from the rise of snap_ack while snap_req is 1 until the take. A change at the
take edge counts as a failure. Each group prints a ``HOLD`` line with its takes, the takes that rst_d4 met, and the
changes under a take, and the runner fails on a missing line, a group without a take, any change under a take, or a
snapshot group in which rst_d4 never met a take. With seed 20261225 on the RTL of commit 1b11f70 the sweep ran
1,279 of 1,279 cases clean in 177 s (``snapshot hold: 75165 takes, 278 met by rst_d4, 0 changes under a take``).
The ring of commit b603948, which captured the snapshot under rst_d4, failed 182 cases (``runs/defects.rst``).

Bench gaps
----------

The gaps group covers three checks that the sign-off bench leaves out. All seven cases passed.

=============================== ==================================================== ========
Case                            Check                                                Result
=============================== ==================================================== ========
in_flight                       status bit 0 is set after each of eight settings     pass
                                writes, clears only once the datapath holds the set,
                                and is set in rst_dp_n
copy single, copy and clear     one cmd.copy write gives one copy of all 256         pass
                                addresses
clear only                      cmd = 2 gives no copy                                pass
back to back, during copy       two writes give two copies                           pass
iter wrap                       iter preset to 65,534 reads 65,535, 0 and 1 after    pass
                                three iterations
=============================== ==================================================== ========

The bench presets iter through the engine's register while the engine is stopped, because 65,536 iterations take
about 0.8 s of simulated time.

The miss
--------

A table read that rst_dp_n hits after the engine has answered, but before the ring has taken the word, ends with
``done`` and tbl_data 0. This was a fault of the frozen RTL against the rule that a pending table access is served
after the reset. It failed at offsets 14 to 26 and 29 with this seed (13 or 14 offsets with seeds 1, 4242 and 31337). The
trace of offset 14, written by
``build/checks/reset_sweep/obj/reset_sweep +group=table_read +seed=20261225 "+trace=table_read rst_dp_n offset 14"``
and sampled at clk_d4 edges, shows the sequence:

============= ============================================================================================
Time (ns)     Event
============= ============================================================================================
41,083.6      ``u_engine.tbl_rdata`` holds the master word 20546e14 (TABLE_READ)
41,087.3      ``u_ring.serve`` is in SERVE_DONE with ``tbl_ack`` high, and ``rst_d4`` has risen
41,090.9      rst_d4 has cleared ``tbl_ack`` and ``tbl_rdata`` to 0
41,098.1      the ring sees the one-cycle acknowledge through its synchronizer and releases the request
41,116.2      the acknowledge has fallen, so the ring has copied ``tbl_rdata`` (0) into ``tbl_data`` and set
              ``done``
============= ============================================================================================

The ring takes the read word when the acknowledge falls and relies on the engine holding it until the next access,
but the datapath reset clears both. A table write in the same window is correct, because the write lands before the
acknowledge. A fix would keep ``tbl_rdata`` out of the datapath reset, or have the ring take the word when the
acknowledge rises.

The fix takes the first way. ``tbl_rdata`` in ``rtl/pimc_engine.sv`` no longer has a reset, so a word that the engine
has returned stays in place until the next read, whatever rst_d4 does meanwhile. The register is loaded only in
TABLE_READ, and the ring copies it only when a read's acknowledge falls, so its state before the first read is never
seen. The same sweep on the fixed RTL passed every case:

::

    table_read  rst_dp_n       44     44      0
    reset_sweep: 37 s, seed 20261225
    703 cases, 703 passed, 0 failed
    reset_sweep: pass

============================== ============== ============== ==============
RTL                            seed 20261225  seed 1         seed 4242
============================== ============== ============== ==============
commit 46ce006 (frozen)        689 of 703     690 of 703     689 of 703
with tbl_rdata unreset         703 of 703     703 of 703     703 of 703
============================== ============== ============== ==============

The four-state reset simulation (``make check-reset``) passed 4 of 4 on the fixed RTL.

Self-test
---------

``tests/reset_sweep_selftest.sh`` builds a copy of ``pimc_ring.sv`` whose settings take ignores the ring reset level
(7 lines changed by sed) and runs the whole sweep on it and on the checked-in RTL with seed 1. The copy failed 5 of
64 settings cases in rst_cfg_n (``set applied while the ring reset level was set``), and the checked-in RTL passed
192 of 192 settings cases. Once the RTL was fixed, the self-test also requires the checked-in RTL to pass the whole
sweep. The same copy failed 2 to 7 settings cases on each of ten seeds. It is caught only
by the monitor of the reset level, because the request's own fall also stops the take. A second copy removes the
``!rst_d4`` term of ``snapshot_load`` and runs the snapshot group alone. It failed 16 snapshot cases in rst_dp_n
through the hold monitor, and the self-test requires that failure. The whole self-test took 7 min 3 s on four
threads.

Three more bad copies were run once by hand and each made the sweep fail. A meter back end without the reset of
``taken_toggle`` failed 276 cases, a table serve that ignores the ring reset level failed 2 table cases and 1 table-read
case in rst_cfg_n, and an engine that never clears its copy request failed every live case in rst_cfg_n and both, 1
in rst_dp_n, and 6 of 7 gap cases. A file list naming a missing file failed at the build.

Not covered
-----------

- The reset starts in every cycle of the faster clock but in one random clk_dp cycle within it, not in each.
  rst_cfg_n meets clk_cfg at a phase that drifts from case to case and is not swept.
- The engine is stopped in every case except the copies. A table access refused because the engine is busy, and a
  reset during an SPSA rewrite, dwell or update, are not swept.
- The live-table transfer is swept around one address of a copy, and the meter transfer around one word, at a
  random point of the copy or of the traffic.
- Dither-store accesses, and resets longer than the minimum, are not swept.
- Only TAPS = 3 is built.
