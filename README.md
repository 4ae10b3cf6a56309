# Headcorn-FCIP

Headcorn-FCIP is the FCIP tunnel framing engine of one 2GFC port of a SAN extension router chip. It encapsulates Fibre Channel frames from the FC port into a byte stream for the TCP offload engine, and decapsulates the stream that the engine returns, reordered by sequence number and resynchronised on its headers, into frames for the FC port. It is one flat block, the top module `fcip`, in sky130hd at 75 MHz, with eight 512 x 32 SRAMs in one row across a 6:1 strip.

![routed layout](doc/fcip_routed.png)

The picture is the routed database of run 36, release 1.5 (after the ECO stage), without fill cells: the macro row in the middle, the reorder manager (blue) in the south band under the reorder banks with its read side along their north edge, the hunter and decapsulator (red) north of the reorder and egress banks, the transmit lanes (purple) at their north pins, the receive lanes (orange) over the ingress macros, the encapsulator (green) under and over the ingress macros, the control registers (brown) at the west end, the 157 spare cell clusters (cyan) in four rows along the bands and at the channel mouths, and buffers and taps in grey. `doc/fcip_clock_tree.png` shows the core_clk network of the same run, each cell coloured by its level below the pin, with each leaf group's mean insertion in ns, counting register and SRAM clock pins only.

**Status: release 1.5 (run 36, commit a620a24) is signed off.** Run 36, `make signoff` from a clean checkout of a620a24 with the locked limits reachable, ended in SIGNOFF PASS with the lock group compared, and `signoff run signoff/fcip.toml --release` on the same build in SIGNOFF PASS. Release 1.5 carries 157 clusters of spare cells (3,140 cells, 25,341 um2) for fixes in metal only, and its ECO stage routes only the nets that its edits rewired when that route closes. On this layout it did not (779 markers that two corrections left as they were), so the stage kept its full route, as in release 1.4 (Release 1.5). The core_clk tree meets its insertion and skew targets in both modes, 3.402 ns and 0.457 ns at ss, with the control registers inside the core_clk window and one hold cell on the paths between the two clocks. `signoff/pending` is empty, and no testbench item is open (`tb/pending` is absent).

## Targets and results

The table gives the figures of release 1.5 (run 36, `make signoff` from a clean checkout of a620a24), with those of release 1.4 (run 33) where they changed.

| target | specification | measured | run, source |
|---|---|---|---|
| core_clk period | 13.333 ns at ss_100C_1v60 with OCV, all corners | setup WNS +0.107 ns at ss in func mode (release 1.4: +0.121 ns) | run 36, sign-off command |
| hold, func | 0 at every corner | met, 0.039 ns at worst (ss) | run 36, sign-off command |
| hold, shift | 0 at every corner | met, 0.018 ns at worst (ff) | run 36, sign-off command |
| core_clk insertion and skew, func | 3.5 ns, 0.6 ns at ss | 3.402 ns, 0.457 ns (release 1.4: 3.412, 0.398 ns) | run 36, `scripts/check_clocks.tcl` |
| core_clk insertion and skew, shift | 3.5 ns, 0.6 ns at ss | 3.402 ns, 0.457 ns | run 36, `scripts/check_clocks.tcl` in shift mode |
| ctl_clk registers, func | inside the core_clk window (the floorplan document's goal: both clocks' registers within 0.6 ns) | 3.265 to 3.346 ns; offset -0.056 ns, union 0.457 ns (release 1.4: offset -0.101 ns) | run 36, `scripts/check_clocks.tcl` |
| hold cells, core_clk to ctl_clk | figure | 1 (10.0 um2) | run 36, `scripts/crossing_hold.tcl` |
| TCP port register clock spread | 0.5 ns from the mean | met, 0.195 ns | run 36, sign-off command |
| clock slew at tt | 150 ps | 131.5 ps at worst, met | run 36, sign-off command |
| lane insertion | 1.5 ns | 1.107, 1.233, 0.934 ns | run 36, `scripts/check_clocks.tcl` |
| receive data-to-clock spread | 0.6 ns a lane | 0.129 ns and 0.117 ns | run 36, `scripts/check_clocks.tcl` |
| FC receive, setup and hold at the pins | 0 | lane 0: 1.91 and 1.72 ns at ss, 2.02 and 2.14 ns at ff; lane 1: 2.03 and 1.60 ns at ss, 2.06 and 2.10 ns at ff | run 36, `scripts/interface_table.py` |
| FC transmit, setup and hold at the pins | 0 | lane 0: 0.45 and 2.43 ns at ss, 1.07 and 2.03 ns at ff; lane 1: 0.11 and 2.42 ns at ss, 0.95 and 2.03 ns at ff | run 36, `scripts/interface_table.py` |
| TCP inputs and outputs, setup and hold | 0 | in: 0.55 and 0.55 ns at ss, 4.84 and 0.09 ns at ff; out: 5.03 and 0.91 ns at ss, 6.29 and 0.29 ns at ff | run 36, `scripts/interface_table.py` |
| AXI4-Lite inputs and outputs, setup and hold | 0 | in: 3.04 and 1.23 ns at ss, 9.39 and 0.35 ns at ff; out: 10.22 and 0.90 ns at ss, 11.78 and 0.27 ns at ff | run 36, `scripts/interface_table.py` |
| spare cells | clusters within 170 um of every register (the floorplan document's plan) | 157 clusters of 19 spares and a tie cell, 3,140 cells, 25,341 um2; farthest register 158.5 um from a cluster | run 36, `spares.rpt` and `scripts/check_floorplan.tcl` |
| utilization | 46% plus or minus 2 points | 46.31% placed, 47.27% routed (release 1.4: 45.88%, 46.84%) | run 36, `scripts/check_floorplan.tcl` and `scripts/check_clocks.tcl` |
| outline | 6.00 to 6.10 mm2 | 6.064 mm2 (5977.24 by 1014.56 um) | run 36, sign-off command |
| global route overflow | 0 on the last route of the stage | 0 in every route of the flow's global routing stage | run 36, flow log |
| ECO route | only the nets that the edits rewired, when that route closes | incremental route of 160 nets stopped at 779 markers after two corrections; full route kept: 160 nets routed again and 28,294 moved (stage report), 27,812 rerouted against the route before the stage (frozen group) | run 36, ECO stage report and sign-off command |
| detailed route violations, antennas | 0 | 0 violations, no net over its antenna ratio | run 36, sign-off routing and antenna checks |
| slew and capacitance | cells' limits | met at every corner | run 36, sign-off command |
| static IR drop | 3% of the supply | 0.87% | run 36, sign-off command |
| DRC, LVS | no marker, clean | DRC and LVS passed | run 36, sign-off command |
| tx_frame_cycles | at most 272 | 272 | run 36, bench workload of the sign-off command |
| rx_frame_cycles | at most 272 | 272 | run 36, bench workload of the sign-off command |
| sustained decapsulation | set by the FC port, about 767 cycles a frame | 766 cycles a frame | run 36, bench workload of the sign-off command |
| in-order latency to the egress buffer | 7 core_clk cycles | every byte at edge 6, all 64 offset cases | run 36, `tests/latency` |
| cells | 37,000 planned, 74,000 locked (size check 1.5x) | 43,762 synthesized, 8-entry table; 55,649 placed with the spares | run 36, sign-off command |
| bench, coverage, mutants | every run passes, 90% lines and branches | passed | run 36, sign-off command |
| scan chains | eleven chains shift | every chain shifts on the routed netlist, the 314 spare flops outside them | run 36, `tests/scan` |
| reset, four-state | no control output unknown after reset | every checked output defined on the routed netlist | run 36, `tests/reset_x` |
| power, func, tt | figure | 102.13 mW (release 1.4: 102.08 mW) | run 36, sign-off command |

Interface slacks are the worst path at the pins in func mode from the sign-off command's timing tables. The flow's own timing and the sign-off's, by mode and corner, are compared in the record of run 36. The insertion is set by `u_reorder/event_skip`, a capture register of the reorder paths that the ECO stage gave a later clock (Open items).

## Release 1.5

Release 1.5 is built from commit a620a24 by run 36 and goes out from that run's routed database. The commits that record it change only documents and run records, so its RTL, constraints, flow, sign-off configuration and views are those of a620a24. Run 36 is `make signoff` (with `SIGNOFF_ARGS=--record`, 7 threads) started from a clean checkout of a620a24 beside the locked limits, so that the lock group compared them; the checkout was not moved during the run. The sign-off command ended in:

    SIGNOFF PASS fcip: 32 passed; not applicable: levels, record

and `signoff run signoff/fcip.toml --release --out build/signoff/release` on the same build in:

    SIGNOFF PASS fcip: 33 passed; not applicable: levels

Every project step of `make signoff` passed: the clock check in func and in shift mode, the lane report, the scan shift test, the four-state reset simulation and the latency test (record of run 36). The frozen group compares the final layout with the routed database before the ECO stage. The committed views are those of run 35, the same flow from a clean checkout of 9589422, and the rebuilt group found run 36's equal to them.

Release 1.5 adds 157 clusters of spare cells in the base layers, 19 spares and a tie cell each (3,140 cells, 25,341 um2), placed by region so that every register lies within 170 um of a cluster (the floorplan document, section Spare cells); the integration document says where they lie and how a fix in metal uses them. Its ECO stage routes only the nets that its edits rewired, round every other wire, checks that route on its own extraction, and falls back to a route of every signal net when it does not close. On run 36's layout the incremental route of 160 nets stopped at 779 markers, as on run 35's, two corrections that released the 336 nets named by the markers ended at the same markers, and the stage kept its full route. The release therefore goes out with the spares and with the ECO stage's full route, as in release 1.4. The release document lists the release's contents, figures and verdicts.

Release 1.4 was commit 5b502a7, built by run 33 (SIGNOFF PASS, and SIGNOFF PASS with `--release`), without spares; release 1.3 was commit 1aeda2a, built by run 27, with ctl_clk made by a divider and a test multiplexer, which met the core_clk insertion and skew in func mode only. Release 1.2 recorded run 24 (commit a3ce44e), releases 1.1 and 1.0 runs 20 and 15. All six have the same outline, pins and interfaces.

## RTL freeze

The RTL was frozen at commit 46c7ab1, the RTL of run 08. A later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit. Three changes followed release 1.3, each with its reason in its commit:

| commit | change | reason |
|---|---|---|
| ebc7028 | ctl_clk made by a core_clk gate opened every other cycle and held open in test mode, in place of the divider and the test multiplexer; the configuration and timestamp gates on core_clk with `ctl_phase` in their enables | the control branch of run 27 (floorplan document, section Control clock) |
| e953438 | the configuration, timestamp and counter-clear enables open on every edge in test mode | test-mode writes and counts must match the interface document while ctl_clk follows core_clk |
| 20c4066, taken back by f3c4a77 | the reorder hole decision from registered head candidates | `op_insert` to `hole_waiting` at 7.87 ns in the synthesized netlist; taken back because its placement did not route in time (runs 28 and 29) |

The bench, equivalence, scan, four-state reset and latency tests ran on the changed RTL in runs 30, 31a, 32b and 33, and the design, bench, coverage and mutant groups of the sign-off command, with the testmode run that the two mutants called for, on commit a947485.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, vectors generated from the reference model, simulation models of the kit cells that the RTL instantiates |
| `model/` | reference model and vector generator, Murphi models of the reorder rules |
| `tests/` | lint, unit testbenches, the in-order latency test, scan shift and four-state reset simulations, the landing checks and the sign-off run |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings by stage and hooks: synthesis, floorplan, pins, power grid, scan, spare cells, placement, clock trunk, timing repair, routing, the ECO stage and its route comparison |
| `scripts/` | the flow, floorplan and clock checks, the per-lane skew report, timing and interface tables, the clock tree report and picture, the count of hold cells between core_clk and ctl_clk, the control branch report, the hand-off views, the netlist for simulation, the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, constraints, verification, models, design review, hand-off views, integration notes, release |
| `runs/` | run table and a record of each run that decided something |
| `views/` | generated hand-off views of the routed block (LEF, Liberty for each mode and corner, pin order), rebuilt by `make views` |

## Tools

The project needs these tools as installed on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), KLayout, Verilator 5, Icarus Verilog, Python 3, and rumur for the Murphi models (outside CI). The PDK is sky130A with sky130_fd_sc_hd and the sky130 SRAM macros, read in place from `$PDK_ROOT`.

## Use

```
make ci          # the landing checks, as CI runs them (about 15 minutes)
make signoff     # the flow to GDS, the ECO stage, the sign-off command and the project's own checks (run 36: 3 h 21 min from a clean checkout at 7 threads)
make bench       # top-level testbench on the RTL
make unit        # unit testbenches
make latency     # in-order latency test
make reset-x     # four-state reset simulation of the RTL
make check       # bench, coverage and mutants through the sign-off command
make model       # Murphi models of the reorder rules (rumur, outside CI)
make place       # synthesis, floorplan and placement in build/flow
make finish      # the flow to GDS in build/flow
make eco         # the ECO stage on the routed layout, from the sign-off's extraction in build/signoff/extraction
make early       # sign-off's early checks on the placed database
make views       # hand-off views of the routed block into build/views (LEF, Liberty, netlists, SPEF, SDC, pin order)
make lanes       # per-lane skew report of the FC lanes on the sign-off's parasitics at ss and ff
```

`build/` holds every result and may be a link to a cache folder. Each flow stage reruns when the content of its inputs changes.

The test command is `make ci`. It runs the lint, the unit testbenches, the latency test, the four-state reset simulation of the RTL and `signoff run signoff/fcip.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, the flow and floorplan checks, `signoff run --early` on the placed database and the scan shift and four-state simulations of the placed netlist, and it ends with a count of passed and failed steps.

## From release 1.4 to release 1.5

The spares, the ECO route that keeps every unchanged wire and the rule that the last global route ends with no overflow were planned in the floorplan document, reviewed (design review, rows SP1 to SP9) and tried on run 33's build (run 34), then built by runs 35 and 36. Run 34 added the spares to run 33's placement and final netlist, where the netlist groups of the sign-off command passed, and routed run 33's ECO edits incrementally: 176 nets in 371 s at 4 threads, where the full route took 28 min at 7. Run 35, the first flow run, placed every spare and met every target; its incremental route did not close, and the stage kept its full route. Its views are the committed ones. Run 36 is `make signoff` of the release commit from a clean checkout. Figures on the sign-off's extraction at ss_100C_1v60 (records of runs 33, 35 and 36):

| target | specification | release 1.4 (run 33) | run 35 | run 36 (release 1.5) |
|---|---|---|---|---|
| spare cells | the floorplan document's plan | none | 157 clusters, 25,341 um2 | 157 clusters, 25,341 um2 |
| utilization, placed and routed | 46% plus or minus 2 points | 45.88%, 46.84% | 46.31%, 47.27% | 46.31%, 47.27% |
| ECO route | rewired nets only, when it closes | full, 48,651 nets | incremental stopped at 779 markers, full kept | incremental stopped at 779 markers after two corrections, full kept |
| nets rerouted by the ECO stage (frozen group) | figure | 27,922 (run 34, on run 33's layout) | 27,812 | 27,812 |
| ECO stage | figure | 2,027 s | 2,578 s | 4,224 s (26 min of it the incremental route and its corrections) |
| core_clk insertion and skew, func and shift | 3.5 ns, 0.6 ns | 3.412, 0.398 ns | 3.402, 0.457 ns | 3.402, 0.457 ns |
| ctl_clk offset from core_clk, func | figure | -0.101 ns | -0.056 ns | -0.056 ns |
| hold cells, core_clk to ctl_clk | figure | 1 (10 um2) | 1 (10 um2) | 1 (10 um2) |
| setup WNS at ss | 0 | +0.121 ns | +0.107 ns | +0.107 ns |
| hold WNS, worst of both modes | 0 | +0.019 ns | +0.018 ns | +0.018 ns |
| power, func, tt | figure | 102.08 mW | 102.13 mW | 102.13 mW |
| verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (rebuilt: release 1.4's views) | SIGNOFF PASS |

## From release 1.3 to release 1.4

The control clock was rebuilt as a core_clk gate so that the control registers are one gated branch of the core_clk tree in both modes (floorplan document, section Control clock). Runs 28 to 30 built it. Run 29, with the reorder change, did not get through global routing in time, and the change was taken back. Run 30 went to the end and missed the clock targets by about 1 ns. Run 31a corrected three causes that run 30 showed: riser 2n's detour (met4's global routing adjustment, which left the stage's first route 194 tracks over), the ctl_clk gate's load (a buffer beside it), and the flow's two-corner hold repair of core_clk to ctl_clk paths, which the ECO stage's one-corner sessions now repair; and the ECO stage keeps new cells off the kept trunk wires. It missed the insertion by 0.052 ns because the west trunk's half and branch nets left the trunk row, where the control feed's stem ran beside them. Run 32b took met3's global routing adjustment to 0 and moved the control repeater 13 rows below the trunk row, so that the stem no longer runs in it; the west trunk stayed in its row and every route of the global routing stage ended with no overflow (met3's adjustment alone, run 32a, still sent the west half net 220 um south, and that run was stopped after global routing). Run 33 is `make signoff` of the same flow from a clean checkout, release 1.4. Figures on the sign-off's extraction at ss_100C_1v60 (records of runs 30 to 33):

| target | specification | release 1.3 (run 27) | run 30 | run 31a | run 32b | run 33 (release 1.4) |
|---|---|---|---|---|---|---|
| core_clk insertion and skew, func | 3.5 ns, 0.6 ns | 3.484, 0.487 ns | 4.479, 0.851 ns | 3.552, 0.493 ns | 3.412, 0.398 ns | 3.412, 0.398 ns |
| core_clk insertion and skew, shift | 3.5 ns, 0.6 ns | 3.812, 0.815 ns | 4.567, 0.939 ns | 3.552, 0.493 ns | 3.412, 0.398 ns | 3.412, 0.398 ns |
| ctl_clk offset from core_clk, func | figure | 1.965 ns | 0.087 ns | -0.233 ns | -0.101 ns | -0.101 ns |
| hold cells, core_clk to ctl_clk | figure | 362 (3,804 um2) | 524 (5,323 um2) | 1 (10 um2) | 1 (10 um2) | 1 (10 um2) |
| setup WNS at ss | 0 | +0.122 ns | -0.032 ns | +0.104 ns | +0.121 ns | +0.121 ns |
| hold WNS, worst of both modes | 0 | +0.019 ns | +0.022 ns | +0.022 ns | +0.019 ns | +0.019 ns |
| lane insertion | 1.5 ns | 1.114, 1.193, 1.086 ns | 1.121, 1.193, 0.934 ns | 1.121, 1.194, 0.934 ns | 1.118, 1.197, 0.924 ns | 1.118, 1.197, 0.924 ns |
| utilization | 46% plus or minus 2 points | 46.84% | 47.00% | 46.87% | 46.84% | 46.84% |
| power, func, tt | figure | 101.97 mW | 103.32 mW | 102.87 mW | 102.08 mW | 102.08 mW |
| verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL | SIGNOFF FAIL (stale pending rows, views, the clock fault) | SIGNOFF FAIL (views, the clock fault's parasitics) | SIGNOFF PASS |

In run 32b every group of the sign-off command but the views and the faults passed; its views are the committed ones, and the clock fault now reads the flow's extraction. Run 33 built the same placement, tree and global routes as run 32b, and its sign-off command and every project step passed (record of run 33). The ECO stage's balance kept the branches at 3.051 to 3.379 ns, and its setup repair gave four reorder capture registers a later clock, up to 3.412 ns on the sign-off's extraction, 0.088 ns under the target.

## Open items

Items that are not met stand in `signoff/pending` with their figures; it is empty at release 1.5, and no testbench item is open (`tb/pending` is absent). The landing checks run every item and report a listed miss as open rather than passed. The design is one flat level, so flat timing across a hierarchy does not apply.

The ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff` after the first extraction) first balances the core_clk branches on the sign-off's extraction (`flow/eco_clock.tcl`), then times the routed layout one corner a session and repairs the modes that miss. It routes the nets that its edits rewired round every other wire, extracts that route and checks it at ss and ff and with the clock check, and falls back to a route of every signal net when the route leaves markers after two corrections or misses; the clock nets keep their wires, and the wide-rule trunk keeps its wires through `flow/trunk_wires.tcl`. These weaknesses stay:

* The incremental ECO route did not close on runs 35 and 36: 779 markers along released repeater nets, which kept to the global routes that the ECO sessions gave them through routing cells that the kept wires and supply vias fill, and which releasing the 336 nets named by the markers did not clear (floorplan document, section Incremental route on run 35). A new global route of the released nets with the kept wires as blockages was not tried. The full route that the stage keeps rewrites most signal wires (27,812 nets against the route before the stage).
* The flow has no stage for a fix after tape-out: the ECO stage adds, sizes and moves cells, and no sign-off configuration holds the base layers of the released database (design review, row SP1). A spare flop joins a clock leaf that keeps no free place (row SP4), a path with 0.2 ns of slack can take a spare only within about 13 um of a cluster (row SP2), and a rewired net that detours round the macro row keeps its detour in the fallback route (row SP7).
* The kept trunk wires hold only the default spacing to wires routed beside them, not their rule's (row SP6), and the stage's own check reads the clocks on the flow's extraction, which gave 0.118 ns less insertion than the sign-off's on run 33's clock wires.
* The west trunk stays in its row through the control repeater's place and met3's adjustment (runs 32b to 36), not through a rule that the router must keep; the trunk's wires are not drawn by the flow. In run 36's global routes the west half net lies at y 276 to 297 um, within the row.
* A delay cell whose input is a wide-rule trunk net is never edited by the ECO balance, so the branch behind it can stay past the insertion target; in runs 32b to 36 no such branch lay outside the window.
* An intermediate global route of the stage may end with up to 200 tracks of overflow; the last one must end with none (FLW-0954), and every route of runs 35 and 36 ended with none.
* The flow leaves hold from core_clk to ctl_clk to the ECO stage (`flow/flow_hold.tcl`), because the flow's two-corner sessions read ctl_clk's latency up to its gate at the slow corner at the fast one too; a path that the ECO stage cannot repair would reach sign-off unrepaired, and this exception has not been seen on a layout with such a miss.
* The reorder paths into `hole_waiting`, `event_skip` and the head target registers still rest on the ECO stage's capture clock moves (six registers in runs 35 and 36, the latest at 3.402 ns, 0.098 ns under the insertion target). The delay of the worst of them lies in the table's entry and match logic and in the 840 um that carries the result west (record of run 33); no fix was tried after the RTL change of runs 28 and 29 was taken back.
* The sign-off command's copies of the project, in which it plants the faults, held no file under `build/signoff` although a fault's `needs` named it (runs 31a and 32b), so the clock fault reads the flow's extraction rather than the sign-off's.

The checks that `signoff` makes are not repeated by the project's scripts; the scripts cover the clock targets, the receive capture spread, the per-lane skew report, utilization, the scan chains, four-state reset and the in-order latency, and each of them has a planted fault in `signoff/fcip.faults.toml`.
