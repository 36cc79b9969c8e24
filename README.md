# Mistletoe-PIMC

Mistletoe-PIMC is the PIM canceller and SPSA tuner of a four-branch dual-band FDD radio. It builds third-order
basis terms from both downlink carriers, moves them to the uplink offset, filters them with coefficients looked up
by branch and envelope bin, and subtracts the estimate from every uplink sample at 491.52 MS/s. A narrowband power
meter and an SPSA engine tune the coefficients in the idle windows of the uplink frame. The block is `pimc`, one
flat ASAP7 block with 14 SRAM macros, clocked at 1,105.92 MHz (clk_dp) with on-block divide-by-2 and divide-by-4
clocks and a 100 MHz register ring.

![pimc after global routing: macro rows north and south, flip-flops coloured by unit](doc/images/pimc_placed.png)

The picture is the frozen RTL after the clock tree and global routing (run grt-frozen), drawn by
`scripts/layout_picture.tcl` and `scripts/layout_picture.py`. Macros are dark grey, logic, clock and repair cells
are light grey, and flip-flops are coloured by unit.

## Targets and results

Figures come from the RTL of commit 46ce006, the bench of commit e80774d and the runs named in `runs/runs.csv`. Targets that need the routed
database are not measured yet.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 491.52 MS/s | 491.63 MS/s | bench `workload` |
| RX in to RX out | 6 clk_dp cycles | 6 | bench `latency` |
| TX reference to corrected output | 32 clk_dp cycles | 20 | bench `latency` |
| bench runs | 12 of 12 pass | 12 of 12 | `signoff run --only bench` |
| early sign-off on a placed database | lock, placement, constrained, sdc, exceptions | all pass | `signoff run --early` |
| coverage | 90% lines and branches | pass | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants` |
| crossings | every crossing listed | pass on the globally routed netlist | `signoff run --only crossings` on grt-frozen |
| four-state reset | no unknown control output | 4 of 4 pass | `scripts/reset_x.sh` |
| scan flush | 8 chains | 8 chains pass (placed netlist) | `scripts/scan_flush.py` |
| cell count | about 50,000 planned | 88,531 at TAPS = 3 | `make synth` |
| starting utilization | 54% | 53.8% | `make ci` on commit 2f42eec |
| aspect ratio | 2.2 | 2.2 (core 262.5 × 119.3 um) | `make ci` on commit 2f42eec |
| scan chains | 8, each within one tree | 8 chains, 6,137 of 6,137 scan flops | `make ci` on commit 2f42eec |
| CI (`make ci`) | all steps pass | 4 passed, 0 failed in 22 min at 4 threads | commit 2f42eec |
| setup at SS, clk_dp | 0 ps | +0.6 ps after the clock tree, -0.35 ps at global route (estimated parasitics) | cts-frozen, grt-frozen |
| global route overflow | 0 | 0 | grt-frozen |
| setup at SS after routing | 0 ps | -8.9 ps, 8 endpoints (flow's own timing, not sign-off) | route-frozen |
| router's own DRC check | 0 | 0 markers | route-frozen |
| insertion delay, skew | 350 ps clk_dp, 420 ps divided, 80 ps | 343 ps clk_dp, 336 ps clk_d4, all datapath registers within 57 ps at SS (placement parasitics, estimate) | cts-frozen |
| crossing skew | 80 ps | not measured on a routed database | |
| SLVT share | 28% | 14.4% after the clock tree | cts-frozen |
| static IR drop | 2% | not measured | |
| sign-off in both modes at SS and FF | SIGNOFF PASS | not run | |

## Status

The design is not signed off. What is closed: the specification, the reference model, the RTL at TAPS = 3, the
self-checking bench (all twelve runs pass), coverage, mutants, the crossing structure on the synthesized netlist,
the four-state reset simulation, the constraints for both modes and the flow through detailed placement on a
designed floorplan, through a balanced clock tree with hold repaired, and through global routing with no overflow.
The flow then routed to 0 markers of the router's own check and wrote a GDS (run route-frozen), with setup 8.9 ps
short at SS and 4,272 scan_en pins over the maximum slew. What is open: those misses, a whole sign-off run, and
every figure that needs it. `signoff/pending` lists each open item with its figure.

Known gaps in verification, each found by reading the bench against the specification or by a mutant run:

- Two mutants survive. One holds the meter-overrun bit of the status snapshot at 0; no traffic, legal or not, can
  set that flag, because the RX path drops a second word in a clk_d2 cycle and the back end visits each branch
  as often as the front end can fill it. The other clears the phase counter to 1 instead of 0, which only shortens
  one divided cycle at a reset; zero-delay simulation shows nothing at the ports, and the RTL assertion for short
  clk_d2 cycles catches it in the bench runs, which the mutant simulation leaves out.
- The bench does not check that iter wraps at 65,536, that each cmd.copy write gives exactly one copy, the
  transfer-in-flight status bit, or any TAPS other than 3.
- A settings transfer is hit by rst_dp_n at six offsets over about 50 cycles, not in every cycle of the transfer.
- The four-state reset simulation uses the project's own small models of the clock gate, inverter, AO22 and the
  two fakerams, not the kit's Verilog, which Icarus cannot read.

The cell count stays well above the planned 50,000 at every allowed tap count (88,951, 98,455 and 109,926 at
TAPS = 3, 4 and 5, see `runs/taps.rst`), so TAPS = 3 is used and the block has 14 SRAMs rather than the 18 of
TAPS = 4. No function was added or removed to move the count.

## Using the repository

You need the installed `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts at `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.
Make `build/` a link to a folder with room for about 40 GB before you start.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make place`, `make cts`, `make route`, `make final` | the flow up to that stage, each stage redone only when the content of its inputs changed |
| `make views` | hand-off views into `build/views/`: GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC |
| `make signoff` | the whole flow, `signoff run signoff/pimc.toml` and the project's own checks |

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, `rtl/files.f` in compile order |
| `tb/`, `tests/` | self-checking testbench, model vectors, the four-state reset bench and check self-tests |
| `model/` | bit-exact reference model and vector generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for floorplan, pins, power grid, scan, clock tree and ECO |
| `scripts/` | the project's own checks (clock trees and crossings, SLVT share, scan flush, latency, floorplan) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
