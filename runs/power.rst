Power
=====

This record keeps the power of pimc's standard cells for release 1.2, a new layout of release 1.1's function for
lower power on the same outline and pins. Sign-off's power check analyses the routed block at TT with the activity
of the bench's workload run and adds a table figure for the SRAMs, so the standard cells' share (``power_mw`` less
``macro_power_mw``) is the figure that a layout can move. Release 1.1 puts it at 18.955 mW (run clean-3), and the
goal ``cell_power_mw`` of ``signoff/pimc.toml`` is 88% of that, 16.680 mW.

Baseline
--------

Run baseline is ``make signoff NUM_CORES=8`` at commit a001aa5, the first commit with release 1.1's patch folded
into the sources, from a clean checkout with an empty build folder and the flow of release 1.0 unchanged. It ended
``SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. Its
figures against release 1.1's ECO database (run clean-3) are:

=========================  ===========  ========
figure                     release 1.1  baseline
=========================  ===========  ========
power_mw                        75.683    75.592
internal_power_mw               25.740    25.685
switching_power_mw               7.941     7.942
leakage_power_mw                 2.002     1.964
clock_power_mw                   2.906     2.975
sequential_power_mw              5.423     5.462
combinational_power_mw          10.626    10.425
macro_power_mw                  56.727    56.730
power_mw - macro_power_mw       18.955    18.863
=========================  ===========  ========

The new layout of the same function draws 0.093 mW less than the ECO on release 1.0's layout. Setup at SS is
+8.7 ps against +4.7 ps, hold +5.6 ps at FF against +4.9 ps, the shift-mode ring inputs +9.5 ps at FF and +20.4 ps
at SS against +5.5 and +12.6 ps, cell area 11,172 against 11,178 um2 and IR drop 1.15% against 1.12%. Every project
check passed but one: ``make check-clocks`` read 105.7 ps of skew in clk_dp and clk_d4 at SS against 80 ps. One
flip-flop, u_engine.wr_data[32], arrives at 221.6 ps, 27 ps before any other, on a leaf that the slow repair pass
split for slew (it read 108 ps of slew at the tree stage, the worst of the block). Release 1.1's ECO, on release
1.0's tree, read 69.8 ps.

The tables below were made from run baseline's sign-off folder by:

.. code-block:: text

   make power-breakdown POWER_SIGNOFF=build/signoff/pimc

Sign-off's figures
~~~~~~~~~~~~~~~~~~

=========================  ======
figure                     mW
=========================  ======
power_mw                   75.592
internal_power_mw          25.685
switching_power_mw          7.942
leakage_power_mw            1.964
clock_power_mw              2.975
sequential_power_mw         5.462
combinational_power_mw     10.425
macro_power_mw             56.730
pad_power_mw                0.000
power_mw - macro_power_mw  18.863
=========================  ======

The macro figure holds 40.000 mW of table power on top of the SRAMs' Liberty power, so the standard cells take
18.863 mW.

Correlation
~~~~~~~~~~~

==============  ==============  ===========  =============  ============
figure          this script mW  sign-off mW  difference mW  difference %
==============  ==============  ===========  =============  ============
standard cells          18.844       18.863        -0.0186        -0.099
total                   75.537       75.592        -0.0549        -0.073
internal                25.668       25.685        -0.0174        -0.068
switching                7.905        7.942        -0.0374        -0.471
leakage                  1.964        1.964        -0.0001        -0.007
==============  ==============  ===========  =============  ============

The total adds the table power to the Liberty power of every instance. 99 instances differ from sign-off's own table
by more than 0.1 uW, and the largest part of the difference (-0.0363 mW) is in the SRAM macros.

By kind
~~~~~~~

=================================  ======  ===========  ============  ==========  ========  ==========
kind                               cells   internal mW  switching mW  leakage mW  total mW  % of cells
=================================  ======  ===========  ============  ==========  ========  ==========
flip-flops                           6161        4.920         0.525       0.018     5.462        29.0
clock-tree buffers and inverters      349        1.296         1.658       0.013     2.967        15.7
clock gates                             5        0.006         0.001       0.000     0.007         0.0
hold buffers                         6049        0.154         0.070       0.001     0.225         1.2
placement and repair buffers         3504        0.480         2.492       0.006     2.978        15.8
scan enable and scan port buffers     362        0.000         0.001       0.001     0.003         0.0
synthesized logic                   72352        3.924         3.155       0.121     7.200        38.2
ECO logic                               0        0.000         0.000       0.000     0.000         0.0
other cells with RTL names             11        0.000         0.001       0.000     0.002         0.0
fill, decap and tap cells          121778        0.000         0.000       0.000     0.000         0.0
standard cells                     210571       10.779         7.905       0.160    18.844       100.0
SRAM macros (Liberty)                  14       14.889         0.000       1.805    16.693           -
=================================  ======  ===========  ============  ==========  ========  ==========

Flip-flops, clock gates, macros and fill cells are told by their masters, the rest by their names: clkbuf*,
clkload*, clknet*, clock_delay*, sram_clock* and cts* for the clock trees, hold* and eco_port_hold* for hold
buffers, place*, rebuffer*, wire*, split*, input*, output* and clone* for placement and repair, scan_* for the scan
enable tree and scan port buffers, _* for synthesized logic and eco_* for the ECO's logic.

By unit
~~~~~~~

=============  =====  ==========  ==========  ========  ==========  ===============
unit           cells  flip-flops  leakage mW  total mW  % of cells  SRAM Liberty mW
=============  =====  ==========  ==========  ========  ==========  ===============
u_fir          21287        1441       0.017     8.863        47.0            9.705
u_mixer        15584         324       0.040     2.540        13.5            0.000
u_basis        15670         197       0.054     2.339        12.4            0.000
u_meter_fe     10980         775       0.014     1.352         7.2            0.000
u_tap_delay     3227         756       0.003     0.864         4.6            0.000
u_rx_path        954         226       0.001     0.733         3.9            0.000
u_tx_capture    1368         205       0.001     0.625         3.3            0.000
u_ring          6730        1203       0.007     0.569         3.0            0.000
u_engine        6221         623       0.010     0.301         1.6            0.000
u_clock_gen      102          13       0.001     0.283         1.5            0.000
none              61           0       0.001     0.144         0.8            0.000
u_meter_be      5436         373       0.009     0.093         0.5            0.000
u_engine_mem     968           0       0.002     0.065         0.3            6.988
u_live_writer    152          22       0.000     0.058         0.3            0.000
top               53           3       0.001     0.015         0.1            0.000
=============  =====  ==========  ==========  ========  ==========  ===============

A flip-flop, clock gate or SRAM takes the unit in its name, and any other cell the unit of the first of them that
its output reaches, walking forward through other cells (or, where it reaches none, of the nearest one that drives
it). Fill, decap and tap cells are left out, and the clock trees' dummy loads, which drive nothing, have no unit.

By clock domain
~~~~~~~~~~~~~~~

=======  ===============  ==========  =====  ===========  =====  ===========  =====  ========
domain   root             flip-flops  mW     clock cells  mW     other cells  mW     total mW
=======  ===============  ==========  =====  ===========  =====  ===========  =====  ========
clk_dp            clk_dp        1856  3.359          116  1.699        20977  5.441    10.499
clk_d2         u_gate_d2        1672  1.387           87  0.796        35347  4.203     6.386
clk_d2   u_gate_meter_fe         702  0.357           32  0.174         9691  0.600     1.131
clk_d4     u_gate_engine         620  0.128           34  0.092         5532  0.079     0.299
clk_d4         u_gate_d4         340  0.117           32  0.140         3042  0.034     0.292
clk_cfg   u_mux_cfg.u_ao         596  0.076           30  0.049         2618  0.008     0.133
clk_d4   u_gate_meter_be         375  0.038           24  0.026         5069  0.039     0.103
none                none           0  0.000            0  0.000            1  0.002     0.002
=======  ===============  ==========  =====  ===========  =====  ===========  =====  ========

A flip-flop belongs to the root of its clock tree, found by walking back from its clock pin through buffers and
inverters to a clock gate, the clk_cfg mux or the clk_dp port. Clock gates and the mux take the tree that they
start, other clock cells the tree they sit in, and every other cell the domain of the register that gave it its
unit. Standard cells only.

Leakage by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  =====  ==========  =================  ========
threshold    cells  leakage mW  % of cell leakage  total mW
===========  =====  ==========  =================  ========
LVT          11544       0.024               15.2     8.469
RVT          67129       0.007                4.4     5.839
SLVT         10120       0.128               80.5     4.536
SRAM macros     14       1.805                  -    16.693
===========  =====  ==========  =================  ========

Counts
~~~~~~

============================  =====  =====
hold buffer drives            cells  mW
============================  =====  =====
flip-flop SI pin (scan link)   2282  0.052
SRAM macro input                398  0.005
port                            125  0.017
logic                          3244  0.151
all hold buffers               6049  0.225
============================  =====  =====

A chain of hold buffers is followed to its end. A buffer fed straight from an input port counts as a port one.

=========================  =====  =====
clock-tree master          cells  mW
=========================  =====  =====
BUFx12_ASAP7_75t_SL          244  2.461
BUFx8_ASAP7_75t_SL            40  0.363
BUFx4_ASAP7_75t_SL            37  0.114
CKINVDCx5p33_ASAP7_75t_L       5  0.004
CKINVDCx12_ASAP7_75t_SL        2  0.002
CKINVDCx14_ASAP7_75t_SL        2  0.005
CKINVDCx16_ASAP7_75t_L         2  0.001
CKINVDCx20_ASAP7_75t_SL        2  0.001
CKINVDCx8_ASAP7_75t_SL         2  0.003
INVx13_ASAP7_75t_R             2  0.001
INVx4_ASAP7_75t_SL             2  0.000
CKINVDCx10_ASAP7_75t_SL        1  0.004
CKINVDCx11_ASAP7_75t_L         1  0.000
CKINVDCx11_ASAP7_75t_R         1  0.001
CKINVDCx16_ASAP7_75t_R         1  0.002
CKINVDCx5p33_ASAP7_75t_SL      1  0.000
INVx11_ASAP7_75t_L             1  0.001
INVx6_ASAP7_75t_R              1  0.001
INVx8_ASAP7_75t_R              1  0.000
INVx8_ASAP7_75t_SL             1  0.003
=========================  =====  =====

The trees hold 11 delay buffers (clock_delay*, 0.025 mW). 10120 of 88793 standard cells are SLVT (11.40%), fill,
decap and tap cells aside.

Reference: release 1.1
----------------------

The figures are those of sign-off's ``power`` check on run clean-3's ECO database (configuration pimc-eco, test
workload, mode func, corner TT, 100% of 318,286 pins annotated). The tables were made from that run's sign-off
folder by:

.. code-block:: text

   make power-breakdown POWER_SIGNOFF=build/signoff/pimc-eco POWER_OUT=build/reports/power-1.1

``scripts/power_report.tcl`` reads the TT Liberty of the three threshold flavours with the stock fakeram Liberty,
the database, sign-off's TT SPEF and port loads, and sets sign-off's activity on every pin and input port that it
names. ``scripts/power_breakdown.py`` sums its rows and stops with an error when the standard cells or the total
differ from sign-off's by more than 1%. You can make the same tables for another sign-off run by pointing
``POWER_SIGNOFF`` at its folder.

Sign-off's figures
~~~~~~~~~~~~~~~~~~

=========================  ======
figure                     mW
=========================  ======
power_mw                   75.683
internal_power_mw          25.740
switching_power_mw          7.941
leakage_power_mw            2.002
clock_power_mw              2.906
sequential_power_mw         5.423
combinational_power_mw     10.626
macro_power_mw             56.727
pad_power_mw                0.000
power_mw - macro_power_mw  18.955
=========================  ======

The macro figure holds 40.000 mW of table power on top of the SRAMs' Liberty power, so the standard cells take
18.955 mW.

Correlation
~~~~~~~~~~~

==============  ==============  ===========  =============  ============
figure          this script mW  sign-off mW  difference mW  difference %
==============  ==============  ===========  =============  ============
standard cells          18.937       18.955        -0.0186        -0.098
total                   75.630       75.683        -0.0524        -0.069
internal                25.723       25.740        -0.0177        -0.069
switching                7.906        7.941        -0.0345        -0.435
leakage                  2.001        2.002        -0.0002        -0.009
==============  ==============  ===========  =============  ============

The total adds the table power to the Liberty power of every instance. 96 instances differ from sign-off's own table
by more than 0.1 uW, and the largest part of the difference (-0.0337 mW) is in the SRAM macros.

The whole difference comes from the stock fakeram Liberty, which times rd_out from clk as a register output. The
timer then drops the simulated activity on 1,742 pins, 1,609 of them on the SRAM read-data nets and the rest just
below them, which takes 0.034 mW of switching power from the macros and 0.019 mW from 1,017 synthesized cells. The
same script run by hand with sign-off's two macro Liberty copies (``power/macro0.lib`` and ``macro1.lib`` of the
sign-off folder, rd_out timed as combinational) in place of the stock files matched sign-off's table on every
instance, with no difference.

By kind
~~~~~~~

=================================  ======  ===========  ============  ==========  ========  ==========
kind                               cells   internal mW  switching mW  leakage mW  total mW  % of cells
=================================  ======  ===========  ============  ==========  ========  ==========
flip-flops                           6161        4.912         0.493       0.017     5.423        28.6
clock-tree buffers and inverters      336        1.247         1.638       0.013     2.898        15.3
clock gates                             5        0.006         0.001       0.000     0.007         0.0
hold buffers                         5343        0.145         0.065       0.001     0.211         1.1
placement and repair buffers         3489        0.482         2.514       0.006     3.002        15.9
scan enable and scan port buffers     360        0.000         0.001       0.001     0.002         0.0
synthesized logic                   72730        4.029         3.170       0.158     7.358        38.9
ECO logic                             225        0.011         0.023       0.000     0.034         0.2
other cells with RTL names              8        0.000         0.001       0.000     0.001         0.0
fill, decap and tap cells          123442        0.000         0.000       0.000     0.000         0.0
standard cells                     212099       10.834         7.906       0.197    18.937       100.0
SRAM macros (Liberty)                  14       14.889         0.000       1.805    16.693           -
=================================  ======  ===========  ============  ==========  ========  ==========

Flip-flops, clock gates, macros and fill cells are told by their masters, the rest by their names: clkbuf*,
clkload*, clknet*, clock_delay*, sram_clock* and cts* for the clock trees, hold* and eco_port_hold* for hold
buffers, place*, rebuffer*, wire*, split*, input*, output* and clone* for placement and repair, scan_* for the scan
enable tree and scan port buffers, _* for synthesized logic and eco_* for the ECO's logic.

By unit
~~~~~~~

=============  =====  ==========  ==========  ========  ==========  ===============
unit           cells  flip-flops  leakage mW  total mW  % of cells  SRAM Liberty mW
=============  =====  ==========  ==========  ========  ==========  ===============
u_fir          21173        1441       0.017     8.817        46.6            9.705
u_mixer        15892         324       0.059     2.669        14.1            0.000
u_basis        15897         197       0.068     2.475        13.1            0.000
u_meter_fe     11061         775       0.016     1.364         7.2            0.000
u_tap_delay     3141         756       0.003     0.783         4.1            0.000
u_rx_path        933         226       0.001     0.775         4.1            0.000
u_tx_capture    1413         205       0.001     0.600         3.2            0.000
u_ring          6590        1203       0.006     0.522         2.8            0.000
u_engine        5986         623       0.011     0.307         1.6            0.000
u_clock_gen       99          13       0.001     0.282         1.5            0.000
none              50           0       0.001     0.098         0.5            0.000
u_meter_be      5303         373       0.011     0.095         0.5            0.000
u_engine_mem     894           0       0.003     0.068         0.4            6.988
u_live_writer    181          22       0.000     0.067         0.4            0.000
top               44           3       0.000     0.013         0.1            0.000
=============  =====  ==========  ==========  ========  ==========  ===============

A flip-flop, clock gate or SRAM takes the unit in its name, and any other cell the unit of the first of them that
its output reaches, walking forward through other cells (or, where it reaches none, of the nearest one that drives
it). Fill, decap and tap cells are left out, and the clock trees' dummy loads, which drive nothing, have no unit.

By clock domain
~~~~~~~~~~~~~~~

=======  ===============  ==========  =====  ===========  =====  ===========  =====  ========
domain   root             flip-flops  mW     clock cells  mW     other cells  mW     total mW
=======  ===============  ==========  =====  ===========  =====  ===========  =====  ========
clk_dp            clk_dp        1856  3.331          106  1.620        20852  5.474    10.425
clk_d2         u_gate_d2        1672  1.377           89  0.802        35942  4.376     6.555
clk_d2   u_gate_meter_fe         702  0.357           34  0.180         9724  0.603     1.139
clk_d4     u_gate_engine         620  0.129           38  0.103         5315  0.070     0.302
clk_d4         u_gate_d4         340  0.117           28  0.133         2788  0.032     0.282
clk_cfg   u_mux_cfg.u_ao         596  0.076           26  0.045         2602  0.008     0.129
clk_d4   u_gate_meter_be         375  0.038           21  0.023         4930  0.041     0.102
none                none           0  0.000            0  0.000            1  0.003     0.003
=======  ===============  ==========  =====  ===========  =====  ===========  =====  ========

A flip-flop belongs to the root of its clock tree, found by walking back from its clock pin through buffers and
inverters to a clock gate, the clk_cfg mux or the clk_dp port. Clock gates and the mux take the tree that they
start, other clock cells the tree they sit in, and every other cell the domain of the register that gave it its
unit. Standard cells only.

Leakage by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  =====  ==========  =================  ========
threshold    cells  leakage mW  % of cell leakage  total mW
===========  =====  ==========  =================  ========
LVT          12556       0.025               12.8     8.526
RVT          62545       0.007                3.3     5.450
SLVT         13556       0.165               83.9     4.961
SRAM macros     14       1.805                  -    16.693
===========  =====  ==========  =================  ========

Counts
~~~~~~

============================  =====  =====
hold buffer drives            cells  mW
============================  =====  =====
flip-flop SI pin (scan link)   1656  0.034
SRAM macro input                313  0.004
port                            125  0.017
logic                          3249  0.156
all hold buffers               5343  0.211
============================  =====  =====

A chain of hold buffers is followed to its end. A buffer fed straight from an input port counts as a port one.

========================  =====  =====
clock-tree master         cells  mW
========================  =====  =====
BUFx12_ASAP7_75t_SL         245  2.434
BUFx8_ASAP7_75t_SL           36  0.350
BUFx4_ASAP7_75t_SL           26  0.086
CKINVDCx5p33_ASAP7_75t_L      4  0.002
INVx13_ASAP7_75t_R            4  0.003
INVx4_ASAP7_75t_SL            4  0.005
CKINVDCx20_ASAP7_75t_R        3  0.002
CKINVDCx8_ASAP7_75t_SL        2  0.004
INVx5_ASAP7_75t_L             2  0.001
INVx8_ASAP7_75t_SL            2  0.001
CKINVDCx10_ASAP7_75t_SL       1  0.004
CKINVDCx11_ASAP7_75t_L        1  0.001
CKINVDCx14_ASAP7_75t_L        1  0.000
CKINVDCx14_ASAP7_75t_SL       1  0.001
CKINVDCx20_ASAP7_75t_L        1  0.001
CKINVDCx20_ASAP7_75t_SL       1  0.003
INVx2_ASAP7_75t_L             1  0.000
INVx3_ASAP7_75t_SL            1  0.001
========================  =====  =====

The trees hold 7 delay buffers (clock_delay*, 0.021 mW). 13556 of 88657 standard cells are SLVT (15.29%), fill,
decap and tap cells aside.

Measures
--------

Each measure was chosen from the breakdown above and judged at the clock tree stage, after the repair that follows
the tree, before any routing. ``make stage-power`` estimates power there: it reads the TT Liberty, estimates wires
from placement, sets sign-off's activity of run clean-3 on every register pin and input port whose name it finds,
and leaves the timer to propagate activity through logic. Its combinational figure is far off (the timer's
propagation counts about ten times the simulated toggles), so only its clock and sequential groups are compared,
and only between runs at the same stage. The measures were then built together and judged on the routed database
by sign-off.

================== ========================================================== ===========
run                tree stage                                                 database
================== ========================================================== ===========
baseline           release 1.1's RTL, flow unchanged (commit a001aa5)         baseline's
cts-leaf8          baseline placement, leaf buffers BUFx8                     baseline's
cts-leaf6          baseline placement, leaf buffers BUFx6f                    baseline's
cts-gates          seven new clock gates, chains as stitched after placement  own
cts-all            gates, BUFx8 leaves and chains ordered by leaf             own
release-1.2        cts-all with the tap delay's history as flat vectors       own
================== ========================================================== ===========

At the tree stage, after the repair that follows the tree (``make stage-power``, clocks at their full rate, so
the gates' saving is not in these figures):

============ ========= ============== ============ ================================= ============= ======
run          clock mW  sequential mW  hold buffers clock buffers x12, x8, x6f, x4    clk_dp mean   delays
============ ========= ============== ============ ================================= ============= ======
baseline     4.01      5.46           5,831        242, 39, 0, 37                    309.1 ps      11
cts-leaf8    3.47      5.49           5,709        23, 258, 0, 37                    310.0 ps      11
cts-leaf6    3.37      5.51           5,811        26, 39, 216, 37                   307.6 ps      11
cts-gates    3.68      5.05           12,962       314, 97, 0, 73                    294.3 ps      32
cts-all      3.21      5.06           7,854        128, 283, 0, 73                   295.1 ps      32
release-1.2  3.30      5.08           8,089        126, 291, 0, 60                   294.2 ps      30
============ ========= ============== ============ ================================= ============= ======

The delays column counts the delay buffers that balance the trees at their roots. The clock group counts the
clock-tree buffers' internal power and the switching power of the clock nets, the sequential group the
flip-flops. The gated trees' pins were also set to their enable duty by hand (``GATE_DUTY``), but the timer kept
the clock's rate on the flip-flops' clock pins, and the sequential group moved by 0.05 mW only, so the gates were
judged by the estimate below and on the routed database.

Clock gates
~~~~~~~~~~~

Registers that load on few edges of their clock were found in the activity of each flip-flop's clock pin against
its output. In release 1.1 the term history of the tap delay (512 flip-flops on clk_d2), the ring's settings copy
and applied set (256 on clk_d2) and the status snapshot (244 on clk_d4) changed on under 3% of their clock edges.
A sink's clock pin and its share of the leaf cost about 0.93 fJ a transition (0.615 fJ in the flip-flop, fitted
over all 6,161 flip-flops, and 0.316 fJ in the leaves), so gating them was worth about 0.8 mW: 0.41 mW for the
term history, which each branch loads on 2 clk_d2 cycles of 9, 0.26 mW for the settings and 0.17 mW for the
snapshot. Seven ICGs were added beside the divider gates (``doc/spec.rst``), and the registers lost their load
enables. The MAC registers on clk_dp were left ungated, as the specification requires.

At the tree stage the new branches balanced within the existing targets (run cts-gates: clk_d2 target 301.1 ps,
32 delay buffers at the tree roots against 11). But the repair after the tree inserted 12,918 hold buffers against
the baseline's 5,795. The chains, stitched by location after placement, now crossed between gated and free leaves
of clk_d2, and 1,200 more scan links missed hold. The next measure answers that.

Leaf buffers
~~~~~~~~~~~~

245 of the 336 clock cells were BUFx12, and the leaf buffers drew 0.93 mW of internal power. With BUFx8 leaves
(run cts-leaf8) the tree stage read 3.47 mW in the clock group against 4.01 mW, with clk_dp at 310.0 ps mean
against 309.1 ps and 5,709 hold buffers against 5,831. BUFx6f leaves (run cts-leaf6) read 3.37 mW, but 17 clock
pins were over 60 ps of slew at TT on the placement estimate, against 9 with BUFx8 and 3 in the baseline, so BUFx8
was taken.

Chains ordered by leaf
~~~~~~~~~~~~~~~~~~~~~~

``flow/restitch.tcl`` orders each chain again after the tree is built and before repair, keeping every flop on
its chain: the chain's flops are grouped by leaf, the groups are walked nearest first from the scan input, and no
chain ends on a synchronizer's first stage. On the baseline's tree it cut the leaf changes along the chains from
2,869 to 254 and the scan wire from 24.7 to 17.5 mm, and the repair then inserted 4,502 hold buffers instead of
5,836, 244 of them on scan links instead of 2,108. With the gates (run cts-all) it cut leaf changes from 3,149 to
319, and the repair inserted 7,805 hold buffers.

The SRAM input hold buffers (313 in release 1.1) come from SRAM clock pins that arrive after their launching
registers, and no chain order touches them. The leaf groups are ordered by distance, not by clock arrival, so a
chain that passes from an early leaf to a late one still needs hold buffers there.

Threshold swap
~~~~~~~~~~~~~~

``flow/vt_swap.tcl`` swaps cells off the critical paths to a higher threshold on the routed database, clock-tree
cells, flip-flops and hold buffers aside. It was judged on release 1.1's final database: 18,556 cells swapped
(SLVT share 15.29% to 0.55%), setup at SS +4.67 to +5.36 ps and hold at FF +4.85 to +4.89 ps, and
``scripts/power_report.tcl`` with sign-off's activity and parasitics of run clean-3 read 18.349 mW for the
standard cells against 18.937 mW. The SLVT cells cost internal power as well as leakage: internal power fell by
0.38 mW and leakage by 0.15 mW.

Left out
~~~~~~~~

Operand isolation on the multipliers was not built, because sign-off's activity counts no glitches and the
isolating gates add toggles and setup delay. No SRAM clock was gated. The mixer's phase accumulators (192
flip-flops, about 0.15 mW), the engine's staged and written data (384, about 0.12 mW) and the meter's holds and
accumulators (224, about 0.14 mW) also load on few edges and were not gated in this release.

The fixed RTL's layout
----------------------

The layout of main's RTL (commit 1b11f70, with every measure above) was read by sign-off's power check on run
snapshot-fix's vt_swap database, ahead of the shift-mode stage, with the configuration of commit b94df0b (run pw-vt,
``signoff run signoff/pimc.toml --only power,goals``): power_mw 74.459, macro_power_mw 56.722 (40.000 mW of it the
table figures), so ``cell_power_mw`` is 17.737 mW against the goal of at most 16.680 mW. ``make power-breakdown``
on that run's folder correlates within 0.104% (17.719 mW) and gives:

=================================  ======  ========
kind                               cells   total mW
=================================  ======  ========
flip-flops                           6197     4.982
clock-tree buffers and inverters      560     2.553
clock gates                            12     0.014
hold buffers                         8552     0.325
placement and repair buffers         3592     2.982
synthesized logic                   70864     6.858
standard cells                     210088    17.719
=================================  ======  ========

By clock domain, the clk_dp tree takes 10.418 mW (1,892 flip-flops, 3.417 mW, and 20,884 other cells, 5.421 mW),
the free clk_d2 tree 5.298 mW and the ten gated trees together 1.688 mW. SLVT cells are 965 of 90,161 (1.07%) and
leak 0.027 mW. The goal is 1.057 mW away. What the measures have not reached is the clk_dp datapath, whose MAC
registers stay ungated by the specification, and the repair buffers on its nets. The candidates left in the list
above add up to about 0.4 mW, and all hold buffers together draw 0.325 mW, so even both would not close the gap.
Gating more registers is an RTL change and needs a new layout from RTL.

Sign-off of the final database after the shift-mode stage (run snapshot-fix-4) read 74.46 mW of power and 17.738 mW
for the standard cells. The stage's setup and slew repairs and the routing of the whole block again added 0.001 mW.

A power recovery by the resizer was tried on the same database after the shift-mode stage's setup repair (run
recover-power-test, ``repair_timing -recover_power 100 -setup_margin 20``): it resized 1,044 times (539 cells
changed), took setup at SS from +20.13 to +10.35 ps, and ``scripts/power_report.tcl`` with run pw-vt's activity
read 17.7026 mW for the standard cells against 17.7185 mW. It was not taken.
