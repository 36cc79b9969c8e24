Interface
=========

``pimc`` is seen from outside through its sample ports on clk_dp, its register ring on clk_cfg, two resets and the
test ports. This page gives everything that can be observed there: port timing, the arithmetic of the corrected
output, the registers and their access rules, and what each reset does. A testbench can be written from this page
alone.

Parameters
----------

========== ======= ==============================================================
Name       Default Meaning
========== ======= ==============================================================
TAPS       3       Taps per basis term, 3 to 5. Sets the number of multipliers and macros.
NODE_ID    1       Ring node address, 4 bits.
========== ======= ==============================================================

Ports
-----

All sample ports are sampled and launched on the rising edge of clk_dp. The ring ports are sampled and launched on
the rising edge of clk_cfg.

================== ===== ====== ======== ===========================================================
Port               Dir   Width  Clock    Function
================== ===== ====== ======== ===========================================================
clk_dp             in    1      \-       Sample clock, 1,105.92 MHz
rst_dp_n           in    1      async    Datapath reset, active low
tx_valid           in    1      clk_dp   TX reference word valid
tx_branch          in    2      clk_dp   Branch of the TX word
tx_a_i, tx_a_q     in    16     clk_dp   Carrier A reference, signed I and Q
tx_b_i, tx_b_q     in    16     clk_dp   Carrier B reference, signed I and Q
rx_in_valid        in    1      clk_dp   Uplink RX word valid
rx_in_branch       in    2      clk_dp   Branch of the RX word
rx_in_i, rx_in_q   in    16     clk_dp   Uplink RX sample, signed
rx_out_valid       out   1      clk_dp   Corrected word valid
rx_out_branch      out   2      clk_dp   Branch of the corrected word
rx_out_i, rx_out_q out   16     clk_dp   Corrected sample, signed
framer_idle        in    1      clk_dp   Marks the RX word of the same cycle as idle uplink
clk_cfg            in    1      \-       Register ring clock, 100 MHz, asynchronous to clk_dp
rst_cfg_n          in    1      async    Ring reset, active low
ring_in_valid      in    1      clk_cfg  Ring word valid
ring_in_data       in    16     clk_cfg  Ring word
ring_out_valid     out   1      clk_cfg  Ring word valid
ring_out_data      out   16     clk_cfg  Ring word
test_mode          in    1      static   1 selects scan shift clocking; 0 in functional use
scan_en            in    1      static   Scan shift enable; 0 in functional use
scan_in            in    8      clk_dp   Scan chain inputs (shift mode)
scan_out           out   8      clk_dp   Scan chain outputs (shift mode)
================== ===== ====== ======== ===========================================================

Sample timing
-------------

A word is valid for one clk_dp cycle. The sample rate is one branch-sample per clk_d2 cycle, where clk_d2 is the
block's own divide by 2 of clk_dp. The two clk_dp cycles of a clk_d2 cycle are its phases, and a word may come in
either. The radio must keep these rules:

- At most one TX word and at most one RX word in any clk_d2 cycle. A second word in the same clk_d2 cycle is
  dropped and sets the ``cadence`` status flag.
- At least one clk_d2 cycle in every nine carries no TX word. Such a cycle is a *write slot* (see below).
- Every TX word of branch *b* driven in clk_dp cycle *n* is followed by the RX word of branch *b* that it
  predicts, driven in cycle *n* + 14. This is the reference lead, a fixed 14 clk_dp cycles.
- framer_idle is read in every cycle in which rx_in_valid is high and marks that RX word as idle uplink. It is
  ignored in other cycles.

Because the block does not know where the radio's clk_d2 cycle boundaries lie, the bench must not depend on them.
The block's clk_d2 edges are every second clk_dp edge counted from the end of reset (see Resets).

Latency
-------

========================== ===================================================== ========
Path                       Definition                                            Cycles
========================== ===================================================== ========
RX in to RX out            rx_in word driven in cycle *n* is on rx_out in        6
                           cycle *n* + 6, whatever its phase
TX reference to RX out     TX word driven in cycle *n* reaches rx_out, inside    20
                           the corrected sample, in cycle *n* + 20
========================== ===================================================== ========

Both latencies are exact and the same in either phase of the word. rx_out_valid
is high for exactly one cycle per accepted RX word, and rx_out_branch repeats rx_in_branch. In every cycle in which
rx_out_valid is low, rx_out_branch, rx_out_i and rx_out_q are 0.

Arithmetic of the corrected output
----------------------------------

All numbers are two's complement. ``rnd(x, s)`` is ``(x + 2**(s-1)) >> s`` with an arithmetic shift, and
``sat16(x)`` clips to -32,768 and 32,767. Products are exact.

Basis terms
~~~~~~~~~~~

For a TX word with a = (ai, aq) and b = (bi, bq):

=========== ===================================================================================
Quantity    Definition
=========== ===================================================================================
a2          (sat16(rnd(ai·ai − aq·aq, 15)), sat16(rnd(2·ai·aq, 15)))
ma          sat16(rnd(ai·ai + aq·aq, 16))
env         ai·ai + aq·aq + bi·bi + bq·bq, unsigned 33 bits
bin         min(63, env >> 26)
u0          crossband term: (sat16(rnd(a2i·bi + a2q·bq, 15)), sat16(rnd(a2q·bi − a2i·bq, 15)))
u1          self term: (sat16(rnd(ma·ai, 15)), sat16(rnd(ma·aq, 15)))
=========== ===================================================================================

Oscillators and mixing
~~~~~~~~~~~~~~~~~~~~~~

Each basis term *t* has an oscillator with a 24-bit phase accumulator per branch, ``acc_t[b]``. For a TX word of
branch *b* the term is mixed with the phase that the accumulator holds before the word, and the accumulator then
advances by the frequency word ``fcw_t`` (modulo 2**24). The phase index is ``p = acc_t[b] >> 16`` (8 bits) and the
phasor is (C[p], S[p]), with

    C[p] = round(32767·cos(2πp/256)),  S[p] = round(32767·sin(2πp/256))

rounded half away from zero. The mixed term is

    x_t = (sat16(rnd(uti·C − utq·S, 15)), sat16(rnd(uti·S + utq·C, 15)))

Taps and estimate
~~~~~~~~~~~~~~~~~

For each branch the block keeps the last TAPS mixed terms and bins. Tap *k* of a word of branch *b* is the value of
the *k*-th previous TX word of branch *b* (tap 0 is the word itself). History resets to zero terms and bin 0.
The coefficient for term *t*, tap *k* is read from live table L(t, k) at address ``{b, bin_k}`` (branch in bits 7:6,
the bin of tap *k* in bits 5:0). A live-table word holds the coefficient's I part in bits 31:16 and its Q part in
bits 15:0. The estimate is

    sum_r = Σ_t Σ_k (ci·xi − cq·xq),  sum_q = Σ_t Σ_k (ci·xq + cq·xi)

    est = (sat16(rnd(sum_r, 15)), sat16(rnd(sum_q, 15)))

with the sums exact over both terms and all taps.

Correction
~~~~~~~~~~

The RX word driven 14 cycles after a TX word of the same branch is corrected with that word's estimate:

    rx_out = (sat16(rx_in_i − est_i), sat16(rx_in_q − est_q))

The estimate is forced to zero, so that rx_out equals rx_in, when any of these holds: the canceller enable
``ctrl.cancel`` is 0, the word's branch is bypassed (see Branch bypass), no TX word came 14 cycles earlier, or it
came on another branch. The last two cases also set the ``align`` status flag while the canceller is enabled,
whether or not the branch is bypassed. A bypass alone never sets ``align``.

Branch bypass
-------------

``ctrl.bypass`` holds one bit for each receive branch, bit 2 + *b* for branch *b*. You use it to take a branch out
of the correction while the other branches stay corrected. A branch *b* is bypassed while the applied set has
``cancel`` at 1, ``bypass[b]`` at 1 and ``run`` at 0. Its rx_out word then equals its rx_in word, at the same
latency of 6 cycles, and every other branch is corrected as before. The estimate path, the tables, the meter and the
engine run exactly as without the bypass.

====== ==== ============ ==========================================================
cancel run  bypass[b]    RX word of branch *b*
====== ==== ============ ==========================================================
0      any  any          Passed unchanged
1      0    0            Corrected
1      0    1            Passed unchanged (bypassed)
1      1    any          Corrected. The bypass bit is held but has no effect.
====== ==== ============ ==========================================================

Bypass has no effect while ``run`` is 1. The meter sums the residual of every branch into one dwell, and the engine
updates the coefficients of every branch from it. A bypassed branch would carry its uncorrected power into each
dwell, swamping the other branches' differences, and its own master coefficients would drift with updates that its
residual no longer steers.

The bypass bits are settings, so they travel in the settings set with ``cancel`` and ``run`` and are applied whole
in one write slot. They take effect at the same point of the sample stream as a change of ``cancel`` in the same
set would (see Settings transfer), and every branch changes at that point. The words before it see the old
``cancel``, ``run`` and ``bypass`` bits and every later word sees the new ones, so no word sees part of a change and
a change of several bits never reaches one branch before another.

Because ``cancel``, ``run`` and ``bypass`` are applied together, only their applied values count:

- A set that raises ``run`` and changes the bypass bits bypasses nothing from the point where it takes effect,
  whatever its bypass bits.
- A set that clears ``run`` and sets bypass bits bypasses those branches from the point where it takes effect.
- When ``run`` falls with bypass bits set, those branches are bypassed from the point where the set with ``run`` at
  0 takes effect. The engine meanwhile finishes its pass, copies master into live for every branch and stops as
  described under SPSA engine, and the copy reaches the bypassed branches' live tables too.

Tables, slots and collisions
----------------------------

A write slot is a clk_d2 cycle in which no TX word enters the estimate path. The live tables are written only in
write slots, and settings are applied only there. The following table gives the outcome wherever two requests can
meet on one resource.

============================================= ==================================================================
Meeting                                       Outcome
============================================= ==================================================================
Sample read and live-table write, one entry   Never in one slot. A sample reads the entry as it was after the
                                              last write slot before it.
Rewrite in progress and samples               Each address of all 2·TAPS live tables is written in one slot, so a
                                              sample sees every coefficient of an address either old or new.
                                              Across addresses the mix is free.
TX word in every slot (no write slot)         Breaks the cadence rule. Writes and settings wait; nothing is lost.
Ring access to master or dither tables while  Refused. ``tbl_status.refused`` is set and the table is unchanged.
the engine is busy
Engine start while a ring table access is     The access completes first, then the engine starts.
pending
Settings write while a transfer is in flight  Accepted into the register file. The whole set is sent again when
                                              the transfer in flight ends.
Settings transfer and rst_dp_n                The datapath returns to defaults. After the datapath reset ends the
                                              ring sends the whole set again, so the register file wins.
Bypass change and samples                     The new bypass bits are applied whole in one write slot, where a
                                              change of ``cancel`` would land (see Branch bypass). Every branch
                                              changes at that point.
``run`` and ``bypass`` changed in one write   Applied together. From the point where they take effect a branch is
                                              bypassed only if the new set has ``cancel`` 1, ``run`` 0 and its
                                              bypass bit 1.
Settings transfer and rst_cfg_n               A set copied while the ring reset is seen is discarded. The register
                                              file is then reloaded from the datapath's set, so the datapath wins.
Copy command and engine running               The copy runs when the engine stops.
tbl_addr or tbl_data written while a table    The register changes. The access in flight uses the values that the
access is pending                             registers held when tbl_cmd was written.
============================================= ==================================================================

SPSA engine
-----------

The engine tunes the master coefficients by paired perturbations. The coefficients of one address are the 2·TAPS
complex words of L(t, k); each has two real parts, so an address carries 4·TAPS real coefficients, indexed
``j = 2·(t·TAPS + k) + c`` with c = 0 for I and c = 1 for Q.

Dither store *t* holds, for each address, the signs of term *t* for eight iterations. The sign of real part
(k, c) of term *t* in iteration *i* is bit ``i·2·TAPS + 2k + c`` of the term's dither word, where a 1 means −1.
With TAPS = 5 the word has 80 bits. Bits 63:0 are in store 2t and bits 79:64 in bits 15:0 of store 2t + 1, whose
bits 63:16 are not used.

One iteration *i* runs these passes in order:

1. Plus rewrite. For every address, live = sat16(master + s·step), where s = +1 or −1 is the part's sign.
2. Plus dwell. The meter is armed and integrates until ``dwell`` counted outputs, giving P+.
3. Minus rewrite. For every address, live = sat16(master − s·step).
4. Minus dwell, giving P−.
5. Update. If P+ < P−, master = sat16(master + s·mu). If P+ > P−, master = sat16(master − s·mu). If they are
   equal the masters are unchanged.

P+ is written when the plus dwell ends and P− when the minus dwell ends. A dwell that is abandoned leaves both
unchanged.

While ``ctrl.run`` is 1 the engine repeats iterations. When ``ctrl.run`` falls the engine finishes the pass in
progress (a dwell is abandoned at once), skips the rest of the iteration, copies master into live, and stops. An
iteration is counted in ``iter``, and the iteration index advances modulo 8, when its update pass ends, also if
``run`` fell during that pass. An iteration abandoned before its update is not counted, and the next run repeats its
index. A copy command (``cmd.copy``) copies master into live without dither while the engine is stopped.

Power meter
~~~~~~~~~~~

The meter measures the corrected output. For each branch, rx_out is mixed with the meter oscillator (phase
accumulator ``accm[b]``, frequency word ``fcw_m``, same phasor table and rounding as above), then decimated twice.
Each decimator sums eight consecutive words of a branch, with its spans counted per branch from reset, and outputs
``rnd(sum, 3)`` for I and Q. An output of the second decimator is counted only if all 64 RX words of its span were
marked idle by framer_idle and the meter was armed before the first of them. Its power is d_i² + d_q². P is the sum
of the powers of the first ``dwell`` counted outputs over all branches after arming. P+ and P− are 48-bit values.

Register ring
-------------

Frames
~~~~~~

A frame is two consecutive valid words. The first valid word after reset, after a cycle with ring_in_valid low, or
after a complete frame is a header. A header followed by a cycle with ring_in_valid low has no effect. It is
forwarded with the response bit and status set if it is a request to this node, and unchanged otherwise.

======= ======================================================
Bits    Header field
======= ======================================================
15:12   node address
11      1 read, 0 write
10      1 response, 0 request
9:8     status: 0 ok, 1 busy, 2 no such register (ignored in a request)
7:0     register address
======= ======================================================

The second word is the data: the write data in a request, and the register's value in a response. A request whose
node address equals NODE_ID is answered. The node forwards it with the response bit set, the status, and for a read
the register's value in the data word. For a write the data word is passed unchanged. Every other frame is
forwarded unchanged. A word on ring_in in cycle *c* appears on ring_out in cycle *c* + 2. Writes to read-only
registers, and reads of write-only ones, answer status 2 and change nothing.

Registers
~~~~~~~~~

Settings registers form one set that the datapath applies as a whole (see Settings transfer).

======= =========== ==== ====================================================== ==========
Address Name        Type Fields                                                 Reset
======= =========== ==== ====================================================== ==========
0x00    id          R    {8'h5C, TAPS[3:0], 4'h1}                                \-
0x01    ctrl        RW   0 cancel (canceller enable), 1 run (engine run),        0
                         5:2 bypass (branch *b* at bit 2 + *b*)
0x02    cmd         W    0 copy (master to live), 1 clear (sticky status flags)  \-
0x03    status      R    see below                                               0
0x04    fcw0_lo     RW   term 0 oscillator frequency word, bits 15:0             0
0x05    fcw0_hi     RW   bits 23:16 in 7:0, bits 15:8 ignored and read as 0      0
0x06    fcw1_lo     RW   term 1 oscillator, bits 15:0                            0
0x07    fcw1_hi     RW   bits 23:16 in 7:0, bits 15:8 ignored and read as 0      0
0x08    fcwm_lo     RW   meter oscillator, bits 15:0                             0
0x09    fcwm_hi     RW   bits 23:16 in 7:0, bits 15:8 ignored and read as 0      0
0x0A    dwell       RW   counted meter outputs per dwell, 1 to 65,535 (0 reads   16
                         as 1)
0x0B    step        RW   dither step, unsigned                                   64
0x0C    mu          RW   update step, unsigned                                   16
0x10    tbl_addr    RW   7:0 address, 11:8 index, 12 store (0 master, 1          0
                         dither), bits 15:13 ignored and read as 0
0x11    tbl_cmd     W    0 read, 1 write (write 1 to start)                      \-
0x12    tbl_status  R    0 pending, 1 refused, 2 done                            0
0x14    tbl_data0   RW   data bits 15:0                                          0
0x15    tbl_data1   RW   data bits 31:16                                         0
0x16    tbl_data2   RW   data bits 47:32 (dither only)                           0
0x17    tbl_data3   RW   data bits 63:48 (dither only)                           0
0x18    iter        R    completed iterations, modulo 65,536                     0
0x1A    pplus0..2   R    P+ bits 15:0, 31:16, 47:32 at 0x1A, 0x1B, 0x1C          0
0x1D    pminus0..2  R    P− bits 15:0, 31:16, 47:32 at 0x1D, 0x1E, 0x1F          0
======= =========== ==== ====================================================== ==========

========= =======================================================================
status    Meaning
========= =======================================================================
0         settings transfer in flight
1         engine busy: an iteration or a copy is running. A copy that waits for another copy, for a
          table access, or for the engine's final copy after ``run`` falls is not shown, so the bit can
          read 0 for a moment before the waiting copy starts.
2         cadence error (sticky)
3         align error (sticky)
4         meter overrun (sticky): a first-decimator word of a branch was overwritten before
          the back end took it. Traffic that keeps the cadence rule never sets it, with RX words in
          either phase.
5         datapath in reset
6         register file reload pending after a ring reset
========= =======================================================================

Bits 0, 5 and 6 are live. The other bits come from the snapshot.

The master table index is t·TAPS + k. The dither index is the store number (t, or 2t and 2t + 1 with TAPS = 5).
For a master read tbl_data1:tbl_data0 return the 32-bit word. A table access starts with a write to tbl_cmd, which
answers busy while an earlier access is pending. A write with both bits set starts a write, and one with neither
starts nothing. The write that starts an access clears ``done`` and ``refused``, and ``pending`` is set until the
access ends. It ends with ``done`` set, or ``refused`` set if the engine was busy, within 0.15 µs of its tbl_cmd
frame (9 clk_cfg and 15 clk_d4 cycles). An index beyond the tables writes nothing, reads 0 and ends with ``done``,
or ``refused`` while the engine is busy.

Status and results reach the ring as a snapshot that is refreshed continuously. A value can therefore be up to
0.5 µs old when read. Each register read takes the snapshot of its own moment, so the three words of P+ or P− can
come from different dwells if a dwell ends between the reads.

Settings transfer
~~~~~~~~~~~~~~~~~

A write to ctrl, cmd, fcw*, dwell, step or mu changes the register file and sends the whole set to the datapath. The
datapath applies the set in its next write slot. ctrl reads back bits 5:0 as written, and its bits 15:6 are ignored
on a write and read as 0. ``cmd`` bits are carried as sequence bits, so each write of 1 requests exactly one copy or
clear. Settings written while a ring reload is pending (status bit 6) are answered busy and not written.

With traffic that keeps the cadence rule, a settings write is applied within 0.16 µs of its frame (9 clk_cfg and
36 clk_d2 cycles), and status bit 0 reads 0 again within 0.24 µs (16 clk_cfg and 40 clk_d2 cycles) if no other
settings write follows. These counts allow three cycles for every synchronizer crossing, nine clk_d2 cycles for a
write slot, and one transfer already in flight when the frame arrives.

The table gives the first words that use each setting of a new set. They are given as clk_d2 cycles of the TX
stream, counted from the write slot that applies the set, which is cycle 0. An RX word belongs to the cycle of the
TX word driven 14 clk_dp cycles before it.

============== ====================== ==============================================================
Setting        Taken at               First words that use the new value
============== ====================== ==============================================================
fcw0, fcw1     mixer oscillators      TX words from cycle 1. Every TX word after the write slot uses
                                      the new value and none before it does.
cancel, bypass estimate register      RX words from cycle −5. The ``run`` bit masks the bypass bits
                                      at the same point.
fcw_m          meter oscillator       RX words from cycle −9
============== ====================== ==============================================================

A word uses a frequency word in the advance of its oscillator after the word, so the phase of the next word of its
branch is the first to change.

Write dwell, step and mu while the engine is stopped. A change while it runs takes effect in the pass in progress,
so one rewrite, dwell or update can use both the old and the new value.

Resets
------

============ ================================== ==================================================================
Reset        Minimum length                     What it does alone
============ ================================== ==================================================================
rst_dp_n     8 clk_dp cycles                    Clears the sample path, taps, oscillators, meter, engine and the
                                                datapath's settings copy to defaults, bypass bits included. From
                                                at most 3 clk_dp cycles after the pin falls until at most 20 clk_d4
                                                cycles after it rises, sample words are dropped and rx_out_valid is
                                                low. Tables keep their contents. A pending table access is served
                                                after the reset. An access that the engine has refused ends
                                                refused with the table unchanged, unless the pin falls less than
                                                one clk_cfg cycle after the refusal. The reset can then clear the
                                                refusal before the ring has sampled it, and the access is served
                                                after the reset like a pending one. The ring stays up and sends
                                                the whole set again. With traffic that keeps the cadence rule, the
                                                datapath applies that set within 0.15 µs of the pin rising (70
                                                clk_dp, 5 clk_cfg and 16 clk_d2 cycles), and status bit 0 reads 0
                                                again within 0.22 µs (70 clk_dp, 12 clk_cfg and 20 clk_d2 cycles)
                                                if no settings write follows.
rst_cfg_n    4 clk_cfg cycles                   Clears the ring node and register file. From at most 4 clk_cfg
                                                cycles after the pin falls until at most 4 clk_cfg cycles after it
                                                rises, ring_out_valid is low and ring words are dropped. The
                                                register file then reloads the datapath's set, and until that is
                                                done settings writes answer busy. Samples and the corrected output
                                                continue unchanged.
============ ================================== ==================================================================

Both pins may be asserted at any time and are synchronized inside the block. The datapath reset holds all three
related clock domains in reset for at least 16 clk_d4 cycles and releases them together on one clk_d4 rising edge.
The divided clocks keep running through the reset. The release edge comes 66 to 69 clk_dp cycles after the first
clk_dp edge that samples rst_dp_n high, and TX and RX words are accepted again from the same clk_dp cycle, the one
that begins at that edge.

The first access after a reset ends is served normally. A sample word driven in the first cycle in which the block
accepts samples again is corrected by the estimate of its TX word if that TX word was accepted too, and is passed
unchanged otherwise.

Test ports
----------

With test_mode = 1 every flip-flop is clocked by clk_dp and scan_en = 1 shifts the eight chains from scan_in to
scan_out. The chains are stitched by the layout flow, and their order and lengths are given in the integration
notes.
