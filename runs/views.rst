Hand-off views read back
========================

``make check-views`` ran in run clean-1 (commit 781aea6) on the views that ``make views`` wrote from that run's
final database. It wrote a top with one instance of ``pimc`` (27 ports, 194 bits), loaded the platform's
technology and cell LEFs, ``pimc.lef`` and one timing model in each of six OpenROAD sessions, linked the top, and
applied the mode's SDC at the top. Of the constraints, 434 applied in ``func`` and 445 in ``shift``; 27 and 21 were
left out because they name pins inside the block or the divided clocks. The LEF, every model and both SDCs
name the 194 ports of the netlist, with equal directions and widths:

::

   check views: pimc.lef: 194 ports match the netlist
   check views: pimc_func_slow.lib: 194 ports match the netlist
   check views: pimc_func.sdc: 194 ports named, all in the netlist
   check views: pimc_shift.sdc: 194 ports named, all in the netlist
   PASS: views read back at the top

Port timing at the top, worst port of each group in ``func`` (slack in ps, budgets counted from the block's clock
pins with ideal top clocks, so these are a read-back of the models and not sign-off figures):

::

   mode  corner  group       check ports arrival_ps  slack_ps  pin
   func  slow    tx          max      67      400.0     232.4  u_pimc/tx_valid
   func  slow    tx          min      67        0.0     139.0  u_pimc/tx_b_i[15]
   func  slow    rx_in       max      35      400.0     295.3  u_pimc/rx_in_valid
   func  slow    rx_in       min      35        0.0     121.9  u_pimc/rx_in_q[3]
   func  slow    framer_idle max       1      450.0     322.5  u_pimc/framer_idle
   func  slow    framer_idle min       1        0.0      90.8  u_pimc/framer_idle
   func  slow    ring_in     max      17     4500.0    4976.5  u_pimc/ring_in_data[3]
   func  slow    ring_in     min      17        0.0      86.2  u_pimc/ring_in_data[3]
   func  slow    rx_out      max      35      274.5     152.7  rx_out_branch[0]
   func  slow    rx_out      min      35      182.8     174.8  rx_out_q[1]
   func  slow    ring_out    max      17      163.9    5036.1  ring_out_data[13]
   func  slow    ring_out    min      17      158.1     150.1  ring_out_data[11]
   func  fast    tx          max      67      400.0     330.4  u_pimc/tx_valid
   func  fast    tx          min      67        0.0      56.6  u_pimc/tx_b_i[15]
   func  fast    rx_in       max      35      400.0     379.1  u_pimc/rx_in_valid
   func  fast    rx_in       min      35        0.0      50.8  u_pimc/rx_in_q[3]
   func  fast    framer_idle max       1      450.0     368.6  u_pimc/framer_idle
   func  fast    framer_idle min       1        0.0      54.3  u_pimc/framer_idle
   func  fast    ring_in     max      17     4500.0    5091.9  u_pimc/ring_in_data[3]
   func  fast    ring_in     min      17        0.0      40.9  u_pimc/ring_in_data[3]
   func  fast    rx_out      max      35      129.5     297.7  rx_out_branch[0]
   func  fast    rx_out      min      35       96.6      88.6  rx_out_q[1]
   func  fast    ring_out    max      17       75.0    5125.0  ring_out_data[0]
   func  fast    ring_out    min      17       85.3      77.3  ring_out_data[11]

In ``shift`` every group has at least 6.4 ns of setup slack, and scan_in and scan_out have 50.3 ps and 105.2 ps
of hold slack at FF.

Self-test
---------

``tests/check_views_selftest.sh`` copies the views to a scratch folder twice. In the first copy ``framer_idle`` is
renamed in ``pimc_func_fast.lib``, and in the second ``pimc_shift_slow.lib`` is cut to 20,000 bytes. The read-back
must fail on both and pass on the views themselves. On the views of run clean-1 it printed:

::

   FAIL: pimc_func_fast.lib: port framer_idle missing
   FAIL: pimc_func_fast.lib: port framer_idel not in the netlist
   FAIL: func at fast: no timed path through framer_idle
   FAIL: 3 problems in the views
   FAIL: shift at slow: the top did not load (exit 1, ...)
     [ERROR STA-0164] .../truncated_views/pimc_shift_slow.lib line 784, syntax error
   PASS: views read back at the top
   check_views_selftest: pass

A renamed pin does not stop the link, because OpenROAD links the top against the LEF, so only the comparison of
port names finds it. The read-back does not judge hold at the top against a real top-level clock tree, and it
does not detect a multicycle in a view.

Views of run clean-2
--------------------

Run clean-2 (commit 1eb08fd, empty build folder) wrote the set again, and ``make check-views`` printed ``PASS:
views read back at the top``. Against the MANIFEST of the set that run signoff-1.0 wrote from clean-1's database,
the ODB, DEF, LEF, netlist, both SDCs and all six Liberty files have the same SHA-256. The GDS differs only in the
date fields of its BGNLIB and BGNSTR records, the SPEF only in its ``*DATE`` line, and the crossing report only in
the two header lines that name the run and its database.
