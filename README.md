# Mistletoe-PIMC

Mistletoe-PIMC is the PIM canceller and SPSA tuner of a four-branch dual-band FDD radio. It builds third-order
basis terms from both downlink carriers, moves them to the uplink offset, filters them with coefficients looked up
by branch and envelope bin, and subtracts the estimate from every uplink sample at 491.52 MS/s. A narrowband power
meter and an SPSA engine tune the coefficients in the idle windows of the uplink frame. The block is `pimc`, one
flat ASAP7 block with 14 SRAM macros, clocked at 1,105.92 MHz (clk_dp) with on-block divide-by-2 and divide-by-4
clocks and a 100 MHz register ring.

![pimc layout: SRAM rows north and south, standard cells coloured by unit, clock trunks drawn over them](doc/images/pimc_layout.png)

The picture is drawn from the final database of run eco-hold by `make picture` (`scripts/layout_picture.tcl` and
`scripts/layout_picture.py`). Standard cells are coloured by unit, and each cell with a generated name takes the
unit of its nearest registers by net distance. The 14 SRAMs are outlined in white in the north and south rows, and
the routed clock trunks of clk_dp (white), clk_d2 (yellow) and clk_d4 (cyan) are drawn over them with their
buffers and clock gates. `doc/images/pimc_routed.png`, from the same target, shows every routed layer.

## Status

The block is not signed off at this commit. The last whole sign-off run (run eco-hold, commit bc2688d) ended
`SIGNOFF PASS pimc: 28 passed` on the RTL of commit 46ce006. The reset sweep then found a fault in a table read
across rst_dp_n, which commit 9feddc9 fixes in the RTL, so the flow runs again from synthesis. The figures below
are those of run eco-hold until that run lands.

Closed: the specification with the core and die outline, the bit-exact model, the RTL at TAPS = 3, the
self-checking bench (12 of 12 runs), coverage, mutants, the constraints for `func` and `shift`, and the flow from
RTL to GDS on the planned floorplan: eight scan chains stitched by location, balanced clock trees, routing on M2
to M7 with M8 and M9 straps, fill, GDS, and two ECO stages on the routed database (`flow/eco.tcl`, then
`flow/eco_hold.tcl` with the fast corner alone). The project's own checks all pass on the final database. The reset sweep, added after that sign-off, found a
fault in the table read across rst_dp_n, which the RTL now fixes; the flow has to be run again from synthesis.

Open (`signoff/pending`):

- `master_table_power`: the locked limits analyse every fakeram7_256x32 at 3 mW, while the specification gives
  1 mW for each master table, so power and IR are analysed at the higher figure. Sign-off passes on it; the row
  stands because the lock misstates the specification.

Not applicable in sign-off: antenna (the kit has no antenna rules), frozen, rebuilt, levels and faults. The SDC
sets no clock-pin slew limit of its own, so the project has no own clock-slew check; sign-off judges clock-pin slew
against 60 ps at TT. Setup passes by only 0.1 ps at SS (clk_dp), so any change to the layout needs its timing
read again.

The RTL is frozen at commit 46ce006. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run eco-hold: the flow of commit af421f0, its ECO stage and the fast-corner hold pass of
`flow/eco_hold.tcl`, signed off at commit bc2688d and recorded in `runs/signoff.csv` and `runs/signoff.rst`. The
RTL is that of commit 46ce006 and the bench that of commit e80774d.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput | 491.52 MS/s | 491.63 MS/s | bench `workload` |
| RX in to RX out | 6 clk_dp cycles | 6 | bench `latency`, `make check-latency` |
| TX reference to corrected output | 32 clk_dp cycles | 20 | bench `latency`, `make check-latency` |
| bench runs | 12 of 12 pass | 12 of 12 | sign-off `bench` |
| coverage | 90% lines and branches | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| setup, every mode and corner | 0 ps | +0.1 ps (clk_dp at SS) | sign-off `slack` |
| hold, every mode and corner | 0 ps | +6.1 ps | sign-off `slack` |
| clock-pin slew at TT | 60 ps | pass | sign-off `clocks` |
| registers on port paths | 5% of the period or 30 ps of the mean | pass | sign-off `clocks` |
| insertion delay, clk_dp | 350 ps | 322.0 ps at SS, 206.8 ps at FF | `make check-clocks` |
| insertion delay, clk_d2 and clk_d4 | 420 ps | 299.3 and 322.0 ps at SS | `make check-clocks` |
| skew within each domain | 80 ps | 68.7 ps worst (clk_dp at SS) | `make check-clocks` |
| skew at crossings | 80 ps | 47.0 ps worst over 1,581 endpoints | `make check-clocks` |
| SLVT share | 28% | 14.35% | `make check-slvt` |
| starting utilization | 54% | 53.82% | `make check-floorplan` |
| outline | 2.2:1 | core 262.548 x 119.340 um, die 266.868 x 123.660 um | `doc/spec.rst` |
| scan chains | 8, each within one tree | 8 chains, 6,137 of 6,137 flops, flush passes | `make check-scan` |
| four-state reset | no unknown control output | 4 of 4 pass | `make check-reset` |
| reset sweep | every case passes | 703 of 703 (seed 20261225, RTL with tbl_rdata unreset) | `make check-reset-sweep` |
| static IR drop | 2% | pass | sign-off `ir` |
| power (func, workload) | - | 75.8 mW | sign-off `power` |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` |
| cell count | about 50,000 planned | 88,517 after synthesis at TAPS = 3 | sign-off `size` |
| standard-cell area | - | 11,312 um2 | sign-off figures |
| CI (`make ci`) | all steps pass | 4 passed, 0 failed | commit da46e15 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed) | run eco-hold |

## Known gaps

- Two mutants survive. One holds the meter-overrun bit of the status snapshot at 0; no traffic, legal or not, can
  set that flag, because the RX path drops a second word in a clk_d2 cycle and the back end visits each branch
  as often as the front end can fill it. The other clears the phase counter to 1 instead of 0, which only shortens
  one divided cycle at a reset; zero-delay simulation shows nothing at the ports, and the RTL assertion for short
  clk_d2 cycles catches it in the bench runs, which the mutant simulation leaves out.
- The sign-off bench does not check that iter wraps at 65,536, that each cmd.copy write gives exactly one copy,
  or the transfer-in-flight status bit, and no bench runs any TAPS other than 3. The reset sweep checks the
  first three (`runs/reset_sweep.rst`).
- The sign-off bench hits a settings transfer with rst_dp_n at six offsets only. The reset sweep
  (`make check-reset-sweep`) asserts each reset alone and both together, at the minimum lengths, in every cycle of
  each transfer between clocks (`runs/reset_sweep.rst`). On the RTL of commit 46ce006 it failed 14 table reads
  hit by rst_dp_n, because rst_d4 cleared the engine's read-data register before the ring took the word. The
  register has no reset since, and the sweep passes 703 of 703 cases.
- The four-state reset simulation uses the project's own small models of the clock gate, inverter, AO22 and the
  two fakerams, not the kit's Verilog, which Icarus cannot read.
- Equivalence and the RTL comparison in sign-off hold scan_en and test_mode at 0 and leave the scan outputs out;
  the scan chains are covered by the project's scan flush only. Five of 19,155 compare points rest on 20,000
  random cycles rather than a proof.
- Sign-off's DRC runs on a drawn sample of the die's windows (71 of 351 in the first whole run), and the kit has
  no LVS device deck or antenna rules.
- The SRAMs have typical timing views only; paths through them carry 10% derates and are estimates.
- The sign-off SDC sources the port-budget procedures of the sign-off installation; the hand-off views carry the
  resolved constraints instead (`doc/integration.rst`).
- The cell count stays well above the planned 50,000 at every allowed tap count (88,951, 98,455 and 109,926 at
  TAPS = 3, 4 and 5, see `runs/taps.rst`), so TAPS = 3 is used and the block has 14 SRAMs rather than the 18 of
  TAPS = 4. No function was added or removed to move the count.
- The locked limits analyse every fakeram7_256x32 at 3 mW, while the specification gives 1 mW for each master
  table; the power and IR figures are therefore pessimistic for the master tables (`signoff/pending`,
  `master_table_power`).

## Using the repository

You need the installed `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts at `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python
module, and Python 3. Make `build/` a link to a folder with room for about 60 GB before you start; detailed routing
and the ECO stage each need about 28 GB of memory.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make place`, `make cts`, `make route`, `make final` | the flow up to that stage, each stage redone only when the content of its inputs changed |
| `make eco`, `make eco_hold` | repair the last slew, setup and hold misses on the routed database (`flow/eco.tcl`), then hold once more with the fast corner alone (`flow/eco_hold.tcl`), each writing a database, report and GDS |
| `make views` | hand-off views into `build/views/`: GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC |
| `make signoff` | the whole flow, `signoff run signoff/pimc.toml --record` and the project's own checks |
| `make checks` | the project's own checks on the final database: four-state reset, reset sweep, floorplan and utilization, clock trees and crossings, SLVT share, scan flush, latencies |
| `make picture` | the routed picture above |

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, `rtl/files.f` in compile order |
| `tb/`, `tests/` | self-checking testbench, the reset sweep bench (`tb/sweep/`), model vectors, the four-state reset bench and check self-tests |
| `model/` | bit-exact reference model and vector generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for floorplan, pins, power grid, scan, clock tree, ECO and views |
| `scripts/` | the project's own checks (clock trees and crossings, SLVT share, scan flush, latency, floorplan) and pictures |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv`, the recorded sign-off figures |
