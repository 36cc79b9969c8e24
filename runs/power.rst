Power
=====

This record keeps the power of pimc's standard cells against release 1.1, for the lower-power layout of release
1.2. Sign-off's power check analyses the routed block at TT with the activity of the bench's workload run and adds a
table figure for the SRAMs, so the standard cells' share (``power_mw`` less ``macro_power_mw``) is the figure that
release 1.2 can move. Release 1.1 puts it at 18.955 mW. No release 1.2 measure has been recorded yet.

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

Baseline
--------

The figures of run baseline follow when it has finished.
