# Mistletoe-PIMC

Mistletoe-PIMC is the PIM canceller and SPSA tuner of a four-branch dual-band FDD radio. It builds third-order
basis terms from both downlink carriers, moves them to the uplink offset, filters them with coefficients looked up
by branch and envelope bin, and subtracts the estimate from every uplink sample at 491.52 MS/s. A narrowband power
meter and an SPSA engine tune the coefficients in the idle windows of the uplink frame. The block is `pimc`, one
flat ASAP7 block with 14 SRAM macros, clocked at 1,105.92 MHz (clk_dp) with on-block divide-by-2 and divide-by-4
clocks and a 100 MHz register ring. Release 1.1, which adds a canceller bypass for each receive branch as an ECO on
release 1.0's layout, is signed off (commit cd24fde), and so is release 1.0. Main carries three RTL fixes and the
release 1.2 power measures; its layout passes every sign-off check but the cell power goal (see Status).

![pimc layout: SRAM rows north and south, standard cells coloured by unit, clock trunks drawn over them](doc/images/pimc_layout.png)

The picture is drawn from main's final database of run fixed-rebuild-2 (commit bc27d97) by `make picture`
(`scripts/layout_picture.tcl` and `scripts/layout_picture.py`).
Standard cells are coloured by unit, and each cell with a generated name takes the unit of its nearest registers by
net distance. The 14 SRAMs are outlined in white in the north and south rows, and the routed clock trunks of clk_dp
(white), clk_d2 (yellow) and clk_d4 (cyan) are drawn over them with their buffers and clock gates.
`doc/images/pimc_routed.png`, from the same target, shows every routed layer.

## Status

Release 1.1 (commit cd24fde) is the signed-off release. Main carries its function with three RTL faults fixed
(`runs/defects.rst`). The meter lost an RX word that came one clk_dp cycle after the previous one across a clk_d2
edge and set status bit 4, and a table access refused by the running engine and met by rst_dp_n could end with
`done`, with a write lost or a read returning the previous read's word (both fixed in commit de0b13a). The status
snapshot could be captured again under rst_dp_n while the ring was taking it, so a status read or a register-file
reload could sample it while it changed (fixed in commit 1b11f70). Each fix has a test that fails on the earlier
RTL and passes on main, and a proof shows that no port sequence sets the meter-overrun flag (`make
check-overrun-proof`). The integration notes give release 1.1's workarounds.

The fixed RTL is not signed off, because its layout misses the cell power goal. Main also carries the release 1.2
power measures (seven clock gates for registers that load on few edges, BUFx8 leaf buffers, scan chains ordered by
clock leaf after the tree, a threshold swap after routing and a shift-mode stage, `runs/power.rst`), so its layout
is a new one from RTL. The clock stage gives each SRAM row's clock buffers a BUFx16f driver of their own, and the
last stage, `final_fix` (`flow/final_fix.tcl`), repairs by threshold swap alone on the routed database: drivers of
pins within 5% of the slew limit take SLVT, the clock buffers above the earliest sinks take a slower threshold
until each clock is within 76 ps at SS, and the worst setup paths take a faster one until setup is 3 ps at SS, each
swap under hold and setup guards, with check sessions in both modes at SS and FF (`runs/defects.rst`,
`runs/clock_tree.rst`). Routing only what a repair pass changed stops on DRT-1231 at u_tap_delay.tap_x[31]/D in
every run that tried, for a reason not found, so each repair pass and the shift-mode stage route the whole block
again (about 60 minutes a pass on 8 threads).

Run fixed-rebuild-2 (`make signoff NUM_CORES=8`; every stage key equals those of commit bc27d97, and `make
final_fix` there reads each stage as unchanged) laid the fixed RTL out with these stages and ended `SIGNOFF OPEN
pimc: 27 passed; open: goals`. Setup is +9.08 ps in func at SS, hold +6.76 ps in func at FF and +5.94 ps in shift
at FF, and no slew miss is left. The one open item is the goal `cell_power_mw`: 17.743 mW against at most 16.680 mW
(88% of release 1.1's 18.955 mW). Every project check passed on its final database, among them `make check-clocks`
with 79.5 ps of skew in clk_dp at SS against 80 ps. From cts through the project checks the run's stages took about 5 h 35
min on 8 threads, and a run from an empty build folder takes about 6 h.

The power goal stays open whatever the layout does. The measures took the clock group from 4.01 to 3.30 mW, and
what is left is the clk_dp datapath, whose MAC registers the specification keeps ungated. The candidates not built
(the mixer accumulators, the engine's data and the meter's holds, about 0.4 mW) are RTL changes that would not close
the 1.063 mW gap (`runs/power.rst`). With that goal open, sign-off ends `SIGNOFF OPEN`, and only `SIGNOFF PASS` is
signed off.

| check on main | result | commit and run |
|---|---|---|
| sign-off (`make signoff`) | `SIGNOFF OPEN pimc: 27 passed; open: goals` (`cell_power_mw` 17.743 mW against 16.680 mW) | run fixed-rebuild-2, keys of bc27d97 |
| bench, coverage, mutants | 16 of 16 and 3 of 3 items; 30 of 30 mutants and 20 of 20 control mutants caught | run fixed-rebuild-2; 8ef7c9f (CI) |
| setup and hold | setup +9.08 ps (func, SS); hold +6.76 ps (func, FF), +5.94 ps (shift, FF, ring input margin 5 ps) | run fixed-rebuild-2 |
| reset sweep | 1,279 of 1,279 (seed 20261225), no snapshot change under a take | run fixed-rebuild-2 |
| four-state reset | 4 of 4 | run fixed-rebuild-2; 8ef7c9f (CI) |
| clock trees and crossings (`make check-clocks`) | clk_dp 247.5 to 327.0 ps at SS, skew 79.5 ps (limit 80 ps); crossing skew 70.3 ps over 1,589 endpoints, no miss | run fixed-rebuild-2 |
| SLVT share, floorplan, scan flush, latencies, views | 1.08%; all passed (starting utilization 52.93%); 8 chains, 6,197 flops; 6 and 20 cycles; pass | run fixed-rebuild-2 |
| meter-overrun proof | PASS in 1,186 s on one thread | 24d4ab4; the proof reads none of the RTL changed since |
| CI (`.ci/run`, empty build and HOME) | 5 passed, 0 failed, 21.3 min (beside run fixed-rebuild-2) and 16.3 min | 275e56d, 8ef7c9f |

Run baseline, the first full build of release 1.1's function from RTL with the flow unchanged (`make signoff` from
an empty build at commit a001aa5), ended `SIGNOFF PASS pimc: 27 passed` with 18.863 mW of standard-cell power,
setup +8.7 ps and hold +5.6 ps. Its project checks passed but one: `make check-clocks` read 105.7 ps of skew in
clk_dp and clk_d4 at SS against 80 ps, from one flip-flop on a leaf that the slow repair pass split for slew. The
figures in the table below are main's, from run fixed-rebuild-2, and those of releases 1.1 and 1.0, from the runs
named there.

Releases 1.0 and 1.1 rebuild from their own commits, each in a clean checkout with `build/` linked to an empty
folder:

| release | commit | command | result recorded |
|---|---|---|---|
| 1.0 | 1eb08fd | `make signoff NUM_CORES=8`, then `signoff run signoff/pimc.toml --release` | run clean-2, `SIGNOFF PASS pimc: 27 passed`; run release-1.0b, 28 passed |
| 1.1 | cd24fde | `make -j2 signoff NUM_CORES=8`, then `signoff run signoff/pimc-eco.toml --release` | run clean-3, `SIGNOFF PASS pimc-eco: 28 passed`; run release-1.1b, 29 passed |

Release 1.1 is commit cd24fde, signed off. At that commit `make -j2 signoff NUM_CORES=8` from a clean checkout with
an empty build folder (run clean-3, 3 h 49 min) rebuilt release 1.0 from RTL to GDS, signed it off again (`SIGNOFF
PASS pimc: 27 passed`), applied release 1.1's ECO to its final database and signed that off with the ECO's own
configuration (`SIGNOFF PASS pimc-eco: 28 passed`), and every project check passed on the ECO's database. `signoff
run signoff/pimc-eco.toml --release` on the ECO's database (run release-1.1b) ended `SIGNOFF PASS pimc-eco: 29
passed; not applicable: lock, antenna, rebuilt, levels, faults`. The lock check, not applicable in a clone outside
the project's folder, passes 1 of 1 in the project's own checkout. The records are `runs/release.rst` and
`runs/signoff.csv`.

Release 1.1 adds a canceller bypass for each receive branch (`ctrl` bits 5:2), made as an ECO on release 1.0's
final database. Release 1.0's RTL, flow, Makefile stages and `signoff/pimc.toml` are unchanged, and run clean-3's
stage keys and stage databases equal those of run clean-2, which made release 1.0, by MD5 (the global route's
intermediate database aside, whose detailed route is byte-identical). Release 1.1's specification, interface, model,
bench, RTL and reset sweep were the patch `eco/release-1.1.patch` at that commit, which `make eco-source` applied to
a copy in `build/release-1.1/source`; main has folded it into the sources. The ECO added 260 cells (the patch's 249, 2 slew buffers on a new select net and 9 hold
buffers), removed 143, resized none and moved none, and routed 3,035 nets again; sign-off's `frozen` check kept
ports, pins, pin order, outline, placement and clock tree with every exception named. Setup at SS is +4.7 ps in
func (release 1.0: +13.9 ps), and the shift-mode ring input hold is +5.5 ps at FF and +12.6 ps at SS, over the
stated margin of 5 ps (release 1.0: +3.1 ps and +1.5 ps).

Release 1.0 is commit 1eb08fd, signed off by run clean-2 (`make signoff` from an empty build, `SIGNOFF PASS pimc:
27 passed`) and run release-1.0b (`--release`, `SIGNOFF PASS pimc: 28 passed`).

Open (`tb/pending`, the one list of open items): the sign-off of the fixed RTL's layout (`fixed_rtl_signoff`),
the cell power goal (`pimc:goals:cell_power_mw`, 17.743 mW against 16.680 mW in run fixed-rebuild-2), and
`master_table_power`, a limit of the sign-off command: `power.macro_mw` is keyed by macro master, and the live and
master tables share fakeram7_256x32, so all twelve are analysed at the live table's 3 mW instead of 1 mW for each
of the six master tables. Sign-off reads 75.65 mW for release 1.0, 75.68 mW for release 1.1 and 74.46 mW for the
fixed RTL (run fixed-rebuild-2). At the specified figures the power is 12 mW lower, derived by taking 2 mW off each
master table, not analysed. Static IR drop rises with every sink's current, so the pass at 3 mW per master table
bounds the drop at the specified 1 mW. The known gaps below stay open too.

Closed for release 1.0: the specification with the core and die outline, the bit-exact model, the RTL at TAPS = 3,
the self-checking bench, coverage, mutants, the reset sweep, the constraints for `func` and `shift`, the flow from
RTL to GDS on the planned floorplan, the timer correlation that sets the ECO margins (`runs/correlation.rst`), the
hand-off views with their read-back, the crossing report and the integration notes (`doc/integration.rst`).
Closed for release 1.1: the specification, interface, model, bench, RTL and reset sweep of the change, the shift
mode's correlation at SS and FF with the 5 ps margin at the ring inputs, the ECO stage with its frozen check, its
sign-off and release runs, the views, crossing report and project checks on its database, the reissued integration
notes, and CI on the patched copy. Closed on main, not yet in a released layout: the fixes of the meter handoff, of
the refused table access and of the snapshot captured under rst_dp_n, with their bench test, sweep groups and the
sweep's snapshot hold monitor, the meter-overrun proof, and the interface rules that the page left open before
(outputs while rx_out_valid is low, where each setting of a new set first acts, the transfer bounds and the bound on
the set sent again after rst_dp_n, ignored register bits, table-access and status rules).

## Targets and results

Main's figures come from run fixed-rebuild-2 (stage keys of commit bc27d97): its sign-off and the project checks on
its final database. Release 1.0 figures come from run clean-1 (commit 781aea6), which runs clean-2 and clean-3 rebuilt byte for byte,
unless the row names another run. Release 1.1 figures come from run clean-3 (commit cd24fde): its sign-off of
`signoff/pimc-eco.toml` and the project checks on the ECO's database.

| target | limit | main (run fixed-rebuild-2) | release 1.1 (ECO) | release 1.0 | from |
|---|---|---|---|---|---|
| sustained throughput | 491.52 MS/s | 491.63 MS/s | 491.63 MS/s | 491.63 MS/s | bench `workload` |
| RX in to RX out | 6 clk_dp cycles | 6 | 6 | 6 | bench `latency`, `make check-latency` |
| TX reference to corrected output | 32 clk_dp cycles | 20 | 20 | 20 | bench `latency`, `make check-latency` |
| bench runs | 12 of 12 pass | 16 of 16 items | 16 of 16 items | 16 of 16 items | sign-off `bench` |
| coverage | 90% lines and branches | pass | pass | pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | pass, 30 of 30 and 20 of 20 caught | pass, 2 survivors | pass, 2 survivors | sign-off `mutants` |
| equivalence with synthesis | every register | pass | pass | pass | sign-off `equiv` |
| setup, every mode and corner | 0 ps | +9.08 ps (func at SS) | +4.7 ps (func at SS) | +13.9 ps (func at SS) | sign-off `slack` |
| hold, every mode and corner | 0 ps | +5.94 ps (shift at FF) | +4.9 ps (func and shift at FF) | +1.5 ps (shift at SS) | sign-off `slack` |
| shift-mode ring input hold margin | 5 ps (`runs/correlation.rst`) | +5.94 ps at FF, +22.7 ps at SS | +5.5 ps at FF, +12.6 ps at SS | +3.1 ps at FF, +1.5 ps at SS | sign-off `slack` |
| slew at SS | Liberty and SDC limits | pass | pass | pass | sign-off `electrical` |
| clock-pin slew at TT | 60 ps | pass | pass | pass | sign-off `clocks` |
| registers on port paths | 5% of the period or 30 ps of the mean | pass | pass | pass | sign-off `clocks` |
| insertion delay and skew | 350 and 420 ps, 80 ps | 327.0 ps at SS, skew 79.5 ps (clk_dp) | 311.6 ps at SS, skew 69.8 ps (clk_dp) | 309.4 ps at SS, skew 67.7 ps | `make check-clocks` |
| skew at crossings | 80 ps | 70.3 ps over 1,589 endpoints | 64.0 ps over 1,589 endpoints | 62.0 ps over 1,581 endpoints | `make check-clocks`, crossing report |
| SLVT share | 28% | 1.08% | 15.29% | 15.31% | `make check-slvt` |
| starting utilization | 54% | 52.93% | 53.73% (release 1.0's floorplan) | 53.73% | `make check-floorplan` |
| outline | 2.2:1, die at most 33,001 um2 | die 33,001 um2, as release 1.0 | unchanged | core 262.548 x 119.340 um, die 266.868 x 123.660 um | sign-off `goals`, `frozen` |
| frozen layout | ports, pins, pin order, outline, placement, clock tree | - | pass: 260 added, 143 removed, 0 resized, 0 moved, 3,035 nets rerouted | - | sign-off `frozen` |
| ECO cells added | at most 270 (249 from the patch's synthesis) | - | 260 | - | sign-off `goals` |
| scan chains | 8, each within one tree | 8 chains, 6,197 flops, flush passes | 8 chains, 6,161 flops, flush passes | 8 chains, 6,137 flops | `make check-scan` |
| four-state reset | no unknown control output | 4 of 4 pass | 4 of 4 pass | 4 of 4 pass | `make check-reset` |
| reset sweep | every case passes | 1,279 of 1,279 (seed 20261225) | 703 of 703 (seed 20261225) | 703 of 703 | `make check-reset-sweep` |
| hand-off views | every view loads, ports agree | pass | pass | pass, 194 ports | `make check-views` |
| static IR drop | 2% | pass, 1.12% | pass, 1.12% | pass, 1.12% | sign-off `ir` |
| power (func, workload) | - | 74.46 mW analysed | 75.68 mW analysed | 75.65 mW analysed, 63.65 mW derived | sign-off `power` |
| standard-cell power (func, workload, TT) | at most 16.680 mW (88% of release 1.1) | 17.743 mW, open | 18.955 mW | - | sign-off `goals` |
| DRC, LVS, routing | clean | pass | pass | pass | sign-off `drc`, `lvs`, `routing` |
| cell count | about 50,000 planned | 85,448 after synthesis | 87,745 in the patch's synthesis, 88,657 placed | 88,300 after synthesis | sign-off `size` |
| standard-cell area | - | 11,228 um2 | 11,178 um2 | 11,161 um2 | sign-off figures |
| CI (`make ci`) | all steps pass | 5 passed, 0 failed, 16.3 min (commit 8ef7c9f) | 5 passed, 0 failed, 21.2 min (commit cd24fde, beside run clean-3); 5 passed, 20.3 min (commit 8fe431d) | 4 of 4 at 7a4eac0 | `.ci/run` in a clone with an empty build and HOME |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; open: goals (run fixed-rebuild-2) | SIGNOFF PASS, 28 passed (run clean-3) | SIGNOFF PASS, 27 passed (runs clean-2 and clean-3) | `make -j2 signoff` |
| release | SIGNOFF PASS with `--release` | - | SIGNOFF PASS, 29 passed (run release-1.1b) | SIGNOFF PASS, 28 passed (run release-1.0b) | `signoff run --release` |

## Known gaps

- Release 1.2's new clock branches raise the hold buffers that the repair after the tree inserts (8,356 against
  the baseline's 5,831 at that stage), mostly on paths between the gated history and the tap vector, the settings
  copies and the snapshot, whose leaves arrive up to 40 ps apart. The chains are ordered by leaf, but the leaf
  groups follow distance, not clock arrival, so a chain that passes from an early leaf to a late one still needs
  hold buffers there.
- The slow repair pass splits clock leaves for slew and can leave one flip-flop well ahead of its tree: run
  baseline's u_engine.wr_data[32] arrived 27 ps before any other sink and set 105.7 ps of skew in clk_dp and clk_d4.
- Main's clk_dp skew passes with 0.5 ps to spare (79.5 ps at SS, run fixed-rebuild-2). The latest sinks are clk_d4
  flip-flops of the snapshot handshake and the reset state (u_ring.u_sync_snap_req, u_ring.snap_ack,
  u_clock_gen.dp_in_reset) at 327.0 ps, and the earliest are meter registers at 247.5 ps, which `final_fix` can
  slow only as far as their setup and hold allow. A layout whose repair passes land differently can miss 80 ps,
  and an earlier tree for those late flip-flops needs a new layout from cts.
- `final_fix`'s hold guard takes a swap's hold loss at SS for the loss at FF, where cells are faster; the stage's
  check sessions at FF then compare every endpoint under 5 ps with the start database, so a larger loss at FF
  fails the stage rather than passing unseen.
- Run clean-3 rebuilt every release 1.0 stage database byte for byte (MD5 equal to clean-2's), except the global
  route's intermediate `5_1_grt.odb`; the detailed route made from it is byte-identical. The cause of that
  difference was not traced.
- The ECO's keys depend on the checkout's folder: the list of patched sources, the source attributes of both
  netlists and the header of the patch file (`release-1.1.eco`) hold absolute paths. A checkout in another folder
  therefore runs the ECO's synthesis, difference and stage again (about 65 min), though it gets the same result:
  clean-3's patch file differs from that of run release-1.1's clone only in its header, and its final database
  equals that of run eco-tail by MD5.
- The sign-off bench allows 12 runs, and release 1.0 used all of them, so three of release 1.1's runs hold two tests
  each (`bypass,branch_bypass`, `cfg_reset_odd,bypass_resets`, `model,model_bypass`), the second starting after
  both resets. The bench takes the point where a bypass change lands from a `cancel` change in the same run (3
  words after the write slot), so a fault that moved both together would pass. The model vectors of the bypass use
  one mask (branches 0 and 2) for the whole replay.
- The ECO's netlist difference proves every reused start net combinationally, with registers paired by name. It
  tries one start net for each simulation signature, so a refuted match copies gates where another start net might
  have served. New flip-flops find their clock group by simulation signature; the patch's clock pins were proved
  equal afterwards.
- The ECO routes the nets of its neighbours again (the rule of `eco/eco_route.tcl` against DRT-1231), and the clock leaves
  with new sinks are routed again whole, so start wiring and leaf delays move slightly. Sign-off's `frozen` check
  keeps ports, pins, pin order, outline, placement and clock tree, not wiring.
- The flow's repair passes (`flow/eco.tcl`) route the whole block again: in run defect-fix-3 they took 4,327 s and
  4,591 s on 8 threads, against 3,644 s for the route stage, and the shift-mode stage now routes the whole block
  too. Why detailed routing of part of the routed block finds no access point for u_tap_delay.tap_x[31]/D, in
  every run that tried, is not known.
- The mutant draw follows the source text. The draw on commit de0b13a caught 30 of 30 and 20 of 20 control
  mutants (`runs/defects.rst`). A mutant that holds the meter-overrun flag at 0 can never be caught, because no
  input sets the flag: `make check-overrun-proof` proves with SymbiYosys that neither of its two sources is ever 1
  after a first rst_dp_n of minimum length, for every sequence at the ports (about 20 minutes on one thread, so it
  runs outside CI), and the bench fails any run in which a status read shows the flag. The proof reads the RTL with
  its simulation assertions left out and treats the synchronizers as ideal. Earlier draws also drew a mutant that
  clears the phase counter to 1 instead of 0, which survived: it shortens one divided cycle at a reset, which the
  RTL assertion for short clk_d2 cycles catches in the bench runs but the mutant simulation leaves out.
- The sign-off bench does not check that iter wraps at 65,536, that each cmd.copy write gives exactly one copy,
  or the transfer-in-flight status bit. The reset sweep checks them (`runs/reset_sweep.rst`), iter by presetting
  it to 65,534. No bench runs any TAPS other than 3.
- The reset sweep starts each reset in one random clk_dp cycle of each swept cycle, with the engine stopped except
  in the copies, and does not sweep the phase of rst_cfg_n against clk_cfg (`runs/reset_sweep.rst`). Release
  1.1's sweep draws different random cases in its settings group than release 1.0's, with the same count.
- The four-state reset simulation uses the project's own small models of the clock gate, inverter, AO22 and the
  two fakerams, not the kit's Verilog, which Icarus cannot read. It never writes the bypass bits.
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
with its ASAP7 platform, OpenROAD, Yosys with `read_slang` and its ABC, Verilator 5, Icarus Verilog, SymbiYosys, KLayout with
its Python module, Python 3 and `patch`. Make `build/` a link to a folder with room for about 60 GB before you
start; detailed routing and each ECO routing pass need about 28 GB of memory.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, the early sign-off run, the floorplan check and the four-state reset simulation |
| `make place`, `make cts`, `make route`, `make final` | the flow up to that stage, each stage redone only when the content of its inputs changed |
| `make eco`, `make eco_hold` | the flow's two repair passes of `flow/eco.tcl` on the routed database: clock-leaf splits and setup with the slow corner alone, then hold with the fast corner alone |
| `make vt_swap`, `make shift_hold` | the threshold swap after the repair passes (`flow/vt_swap.tcl`, checked in func and shift at SS and FF), then the last repair stage (`eco/eco_repair.tcl`): func setup to 20 ps at SS, slew to 10% under Liberty's limit, and the shift-mode hold of the ring inputs to 5 ps at SS and FF, followed by routing the whole block again |
| `make final_fix` | the last stage (`flow/final_fix.tcl`): SLVT masters for the drivers of pins within 5% of the slew limit and slower thresholds on the clock buffers above the earliest sinks, keeping every wire, checked in func and shift at SS and FF; its database is the final one |
| `make eco-check ECO_PATCH=eco/NAME.patch ECO_NAME=NAME` | a functional ECO on the final database (`eco/`, as release 1.1 was made): the patched copy of the sources, its synthesis, its netlist difference, the ECO and its timing in each mode and corner; no patch is pending |
| `make views` | the hand-off set in `build/views/` (`doc/integration.rst`) |
| `make signoff` | from RTL to GDS, the hand-off views, the stage record, sign-off (`signoff/pimc.toml`, recorded) and the project's checks |
| `make checks` | the project's own checks on the final database: four-state reset, reset sweep, floorplan and utilization, clock trees and crossings, SLVT share, scan flush, latencies, read-back of the hand-off views |
| `make check-overrun-proof` | the proof that no port sequence sets the meter-overrun flag (SymbiYosys, `formal/`, about 20 minutes on one thread) |
| `make power-breakdown`, `make stage-power` | the power of a sign-off run by kind, unit, clock domain and threshold (`POWER_SIGNOFF` names its folder), and an estimate at a placed stage for judging a measure (`STAGE_ODB`) |
| `make picture`, `make port-table` | the pictures in `doc/images/` and the port table `doc/ports.rst`, from the final database (`FINAL_RESULTS`) |

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `tb/`, `tests/` | self-checking testbench, the reset sweep bench (`tb/sweep/`), model vectors, the four-state reset bench and check self-tests |
| `model/` | bit-exact reference model and vector generator |
| `formal/` | the meter-overrun proof: its harness and SymbiYosys script |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for floorplan, pins, power grid, scan, clock tree, ECO and views |
| `eco/` | the scripts of a functional ECO on the final database (netlist difference, patch placement, repair and routing) and their make fragment; release 1.1's patch is folded into the sources |
| `scripts/` | the project's own checks (clock trees and crossings, SLVT share, scan flush, latency, floorplan, reset sweep, views read-back), the timer correlation, the port table and pictures |
| `signoff/` | the sign-off configuration and the locked limits; open items stand in `tb/pending` |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv`, the recorded sign-off figures |
