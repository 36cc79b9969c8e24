# Mistletoe-PIMC

Mistletoe-PIMC is the PIM canceller and SPSA tuner of a four-branch dual-band FDD radio. It builds third-order
basis terms from both downlink carriers, moves them to the uplink offset, filters them with coefficients looked up
by branch and envelope bin, and subtracts the estimate from every uplink sample at 491.52 MS/s. A narrowband power
meter and an SPSA engine tune the coefficients in the idle windows of the uplink frame. The block is `pimc`, one
flat ASAP7 block with 14 SRAM macros, clocked at 1,105.92 MHz (clk_dp) with on-block divide-by-2 and divide-by-4
clocks and a 100 MHz register ring.

![pimc layout: SRAM rows north and south, standard cells coloured by unit, clock trunks drawn over them](doc/images/pimc_layout.png)

The picture is drawn from the final database of run clean-1 by `make picture` (`scripts/layout_picture.tcl` and
`scripts/layout_picture.py`). Standard cells are coloured by unit, and each cell with a generated name takes the
unit of its nearest registers by net distance. The 14 SRAMs are outlined in white in the north and south rows, and
the routed clock trunks of clk_dp (white), clk_d2 (yellow) and clk_d4 (cyan) are drawn over them with their
buffers and clock gates. `doc/images/pimc_routed.png`, from the same target, shows every routed layer.

## Status

Release 1.0 is commit 1eb08fd, signed off. At that commit `make signoff NUM_CORES=8` from a clean checkout with an
empty build folder (run clean-2) rebuilt the block from RTL to GDS, both ECO passes included, in 2 h 35 min and
ended `SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, and
every project check passed. `signoff run signoff/pimc.toml --release` on its database (run release-1.0b) ended
`SIGNOFF PASS pimc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. Both ran in a
clone outside the project's folder, where sign-off finds no lock to compare with; `signoff run --only lock` in the
project's own checkout at the same commit passed 2 of 2.

Every stage database of clean-2 is byte-identical to that of run clean-1 (commit 781aea6, same flow), so the flow
repeats exactly on 8 threads, and figures named for clean-1 below hold for clean-2. Run clean-1 failed one sign-off
entry, corrected at commit c5cef4f, where `make signoff` on clean-1's reused stages passed (run signoff-1.0).
Commits c5cef4f and 1eb08fd have the same RTL, constraints, flow, scripts and sign-off configuration. The records
are `runs/release.rst` and `runs/signoff.csv`.

After the release, commit 95818ba widens sign-off's crossing entry for scan_out to any ring register, so that it
no longer depends on where the stitcher ends the clk_cfg chain. It changes no flow input, and `make signoff` at
that commit reused every stage of clean-2 and ended `SIGNOFF PASS pimc: 27 passed` with every project check
passing (run signoff-1.0.1).

Closed: the specification with the core and die outline, the bit-exact model, the RTL at TAPS = 3, the
self-checking bench, coverage, mutants, the reset sweep with the bench gaps it covers, the constraints for `func`
and `shift`, the flow from RTL to GDS on the planned floorplan (eight scan chains stitched by location, balanced
clock trees, routing on M2 to M7 with M8 and M9 straps, fill, GDS, and two ECO passes of one corner each), the
timer correlation that sets the ECO margins (`runs/correlation.rst`), the hand-off views with their read-back,
the crossing report and the integration notes (`doc/integration.rst`).

Open (`signoff/pending`):

- `master_table_power`, a limit of the sign-off command: `power.macro_mw` is keyed by macro master, and the live
  and master tables share fakeram7_256x32, so all twelve are analysed at the live table's 3 mW instead of 1 mW
  for each of the six master tables. Sign-off reads 75.65 mW (runs clean-1 and clean-2; sign-off 1.6d read the
  same). At the specified figures the power is 63.65 mW, derived from those runs by taking 2 mW off each master
  table, not analysed. Static IR drop rises with every sink's current, so the pass at 3 mW per master table
  (1.12% on VDD and 1.05% on VSS in runs signoff-1.0 and clean-2) bounds the drop at the specified 1 mW.

The RTL changed once after the freeze at commit 46ce006: commit 9feddc9 takes the reset off the engine's table
read word, because the reset sweep failed 14 table reads hit by rst_dp_n (`runs/reset_sweep.rst`). The flow was
rerun from synthesis on it in run clean-1.

## Targets and results

Figures come from run clean-1 (commit 781aea6, RTL of commit 9feddc9) unless the row names another run. Run
clean-2 at commit 1eb08fd rebuilt the same databases byte for byte and gave the same sign-off figures.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput | 491.52 MS/s | 491.63 MS/s | bench `workload` |
| RX in to RX out | 6 clk_dp cycles | 6 | bench `latency`, `make check-latency` |
| TX reference to corrected output | 32 clk_dp cycles | 20 | bench `latency`, `make check-latency` |
| bench runs | 12 of 12 pass | 16 of 16 items | sign-off `bench` |
| coverage | 90% lines and branches | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | pass, 2 survivors | sign-off `mutants` |
| setup, every mode and corner | 0 ps | +13.9 ps (func at SS) | sign-off `slack` |
| hold, every mode and corner | 0 ps | +1.5 ps | sign-off `slack` |
| clock-pin slew at TT | 60 ps | pass | sign-off `clocks` |
| registers on port paths | 5% of the period or 30 ps of the mean | pass | sign-off `clocks` |
| insertion delay, clk_dp | 350 ps | 309.4 ps at SS, 196.9 ps at FF | `make check-clocks` |
| insertion delay, clk_d2 and clk_d4 | 420 ps | 280.2 and 309.4 ps at SS | `make check-clocks` |
| skew within each domain | 80 ps | 67.7 ps worst (clk_dp at SS) | `make check-clocks` |
| skew at crossings | 80 ps | 62.0 ps worst over 1,581 endpoints | `make check-clocks`, `runs/crossings.rst` |
| SLVT share | 28% | 15.31% | `make check-slvt` |
| starting utilization | 54% | 53.73% | `make check-floorplan` |
| outline | 2.2:1, die at most 33,001 um2 | core 262.548 x 119.340 um, die 266.868 x 123.660 um (33,001 um2) | sign-off `goals`, `doc/spec.rst` |
| scan chains | 8, each within one tree | 8 chains, 6,137 of 6,137 flops, flush passes | `make check-scan` |
| four-state reset | no unknown control output | 4 of 4 pass | `make check-reset` |
| reset sweep | every case passes | 703 of 703 (seed 20261225) | `make check-reset-sweep` |
| hand-off views | every view loads, ports agree | pass, 194 ports | `make check-views`, `runs/views.rst` |
| static IR drop | 2% | pass | sign-off `ir` |
| power (func, workload) | - | 75.65 mW analysed, 63.65 mW derived at the specified table power | sign-off `power` |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` |
| cell count | about 50,000 planned | 88,300 after synthesis at TAPS = 3 | sign-off `size` |
| standard-cell area | - | 11,161 um2 | sign-off figures |
| CI (`make ci`) | all steps pass | 4 passed, 0 failed, in 17.7 min | `.ci/run` at commit 7a4eac0 in a clone with an empty build and HOME |
| sign-off from an empty build | SIGNOFF PASS | SIGNOFF PASS (27 passed), every project check passing | run clean-2 at commit 1eb08fd |
| release | SIGNOFF PASS with `--release` | SIGNOFF PASS (28 passed) | run release-1.0b at commit 1eb08fd |

## Known gaps

- Hold passes by 1.5 ps only, on a port path in the shift mode at SS (ring_in_data[3] into u_ring.in_data[3]).
  The ECO passes time the func SDC and the scan inputs, not the shift mode's port budgets, so no pass repairs
  that path. Sign-off's shift hold report of run clean-2 (its 15 worst paths a corner) lists ring_in_data[5],
  [11], [7] and [9] next, at 10.3 to 12.7 ps at SS, and ring_in_data[3], [5], [11] and [7] at 3.1 to 5.2 ps at FF. The worst func hold path has 5.4 ps at FF
  (`runs/release.rst`). The next change is a hold pass on the shift SDC's port budgets in the ECO.
- Two mutants survive. One holds the meter-overrun bit of the status snapshot at 0; no traffic, legal or not, can
  set that flag, because the RX path drops a second word in a clk_d2 cycle and the back end visits each branch
  as often as the front end can fill it. The other clears the phase counter to 1 instead of 0, which only shortens
  one divided cycle at a reset; zero-delay simulation shows nothing at the ports, and the RTL assertion for short
  clk_d2 cycles catches it in the bench runs, which the mutant simulation leaves out.
- The sign-off bench does not check that iter wraps at 65,536, that each cmd.copy write gives exactly one copy,
  or the transfer-in-flight status bit. The reset sweep checks them (`runs/reset_sweep.rst`), iter by presetting
  it to 65,534. No bench runs any TAPS other than 3.
- The reset sweep starts each reset in one random clk_dp cycle of each swept cycle, with the engine stopped except
  in the copies, and does not sweep the phase of rst_cfg_n against clk_cfg (`runs/reset_sweep.rst`).
- The four-state reset simulation uses the project's own small models of the clock gate, inverter, AO22 and the
  two fakerams, not the kit's Verilog, which Icarus cannot read.
- Equivalence and the RTL comparison in sign-off hold scan_en and test_mode at 0 and leave the scan outputs out;
  the scan chains are covered by the project's scan flush only.
- Sign-off's DRC runs on a drawn sample of the die's windows, and the kit has no LVS device deck or antenna rules.
- The SRAMs have typical timing views only; paths through them carry 10% derates and are estimates.
- The sign-off SDC sources the port-budget procedures of the sign-off installation; the hand-off views carry the
  resolved constraints instead (`doc/integration.rst`).
- The cell count stays well above the planned 50,000 at every allowed tap count (88,951, 98,455 and 109,926 at
  TAPS = 3, 4 and 5, see `runs/taps.rst`), so TAPS = 3 is used and the block has 14 SRAMs rather than the 18 of
  TAPS = 4. No function was added or removed to move the count.

## Using the repository

You need the installed `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts at `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python
module, and Python 3. Make `build/` a link to a folder with room for about 60 GB before you start; detailed routing
and the ECO stage each need about 28 GB of memory.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make place`, `make cts`, `make route`, `make final` | the flow up to that stage, each stage redone only when the content of its inputs changed |
| `make eco`, `make eco_hold` | the two ECO passes of `flow/eco.tcl` on the routed database: clock-leaf splits and setup with the slow corner alone, then hold with the fast corner alone, each writing a database, report and GDS |
| `make views` | the hand-off set in `build/views/` (`doc/integration.rst`): GDS, LEF, DEF, ODB, timing models for both modes at SS, TT and FF, netlist, SPEF, resolved SDCs, crossing report and manifest |
| `make signoff` | the whole flow, `signoff run signoff/pimc.toml --record` and the project's own checks |
| `make checks` | the project's own checks on the final database: four-state reset, reset sweep, floorplan and utilization, clock trees and crossings, SLVT share, scan flush, latencies, read-back of the hand-off views |
| `make picture`, `make port-table` | the pictures in `doc/images/` and the port table `doc/ports.rst`, from the final database |

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, `rtl/files.f` in compile order |
| `tb/`, `tests/` | self-checking testbench, the reset sweep bench (`tb/sweep/`), model vectors, the four-state reset bench and check self-tests |
| `model/` | bit-exact reference model and vector generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for floorplan, pins, power grid, scan, clock tree, ECO and views |
| `scripts/` | the project's own checks (clock trees and crossings, SLVT share, scan flush, latency, floorplan, reset sweep, views read-back), the timer correlation, the port table and pictures |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv`, the recorded sign-off figures |
