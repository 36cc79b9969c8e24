Trial synthesis and the choice of TAPS
======================================

The first synthesis of the full RTL was run with the flow's synthesis settings (Yosys through ORFS, SS libraries,
LVT, RVT and SLVT cells, no ABC, no adder map) at each allowed tap count, on the same RTL.

===== ======== ============= ============= ====== ===================================
TAPS  Cells    Cell area um2 Macros        SRAMs  Run
===== ======== ============= ============= ====== ===================================
3     88,951   16,119        12 + 2        14     TAPS 3 trial synthesis
4     98,455   18,713        16 + 2        18     first make synth, TAPS 4
5     109,926  22,784        20 + 4        24     TAPS 5 trial synthesis
===== ======== ============= ============= ====== ===================================

Cell area includes the macros. Each tap adds about 10,000 cells, which is its three multiply-accumulate
units, its part of the adder tree and the tap histories. The fixed part, about 60,000 cells, is the basis builder,
the mixers, the meter and the tuner.

TAPS = 3 comes nearest the planned 50,000 cells and is used from here on. The count stays well above the plan at
every tap count. Synthesis without ABC maps mostly to simple gates, and it is kept because the closing notes of the
sign-off tool give it as the faster mapping on ASAP7 at this clock. A mapping by ABC was not counted. No function was
added or removed to move the count.
