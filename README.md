# Headcorn-FCIP

Headcorn-FCIP is the FCIP tunnel framing engine of one 2GFC port of a SAN extension router chip. It encapsulates Fibre Channel frames from the FC port into a byte stream for the TCP offload engine, and decapsulates the stream that the engine returns, reordered by sequence number and resynchronised on its headers, into frames for the FC port. It is one flat block, the top module `fcip`, in sky130hd at 75 MHz, with eight 512 x 32 SRAMs in one row across a 6:1 strip.

![routed layout](doc/fcip_routed.png)

The picture is the routed database of run 33, release 1.4 (after the ECO stage), without fill cells; run 33's database and picture are byte for byte those of run 32b: the macro row in the middle, the reorder manager (blue) in the south band under the reorder banks with its read side along their north edge, the hunter and decapsulator (red) north of the reorder and egress banks, the transmit lanes (purple) at their north pins, the receive lanes (orange) over the ingress macros, the encapsulator (green) under and over the ingress macros, the control registers (brown) at the west end, and buffers and taps in grey. `doc/fcip_clock_tree.png` shows the core_clk network of the same run, each cell coloured by its level below the pin, with each leaf group's mean insertion in ns, counting register and SRAM clock pins only.

**Status: release 1.4 (run 33, commit 5b502a7) is signed off.** Run 33, `make signoff` from a clean checkout of 5b502a7 with the locked limits reachable, ended in SIGNOFF PASS, and `signoff run signoff/fcip.toml --release` on the same build in SIGNOFF PASS. The core_clk tree meets its insertion and skew targets in both modes, 3.412 ns and 0.398 ns at ss, with the control registers inside the core_clk window (the latest ctl_clk register 0.101 ns before the latest core_clk register) and one hold cell on the paths between the two clocks. Release 1.3 (run 27, commit 1aeda2a) met them in func mode only. `signoff/pending` is empty, and no testbench item is open (`tb/pending` is absent).

## Targets and results

The table gives the figures of release 1.4 (run 33, `make signoff` from a clean checkout of 5b502a7), with those of release 1.3 (run 27) where they differ in kind.

| target | specification | measured | run, source |
|---|---|---|---|
| core_clk period | 13.333 ns at ss_100C_1v60 with OCV, all corners | setup WNS +0.121 ns at ss in func mode (release 1.3: +0.122 ns) | run 33, sign-off command |
| hold, func | 0 at every corner | met, 0.045 ns at worst (tt) | run 33, sign-off command |
| hold, shift | 0 at every corner | met, 0.019 ns at worst (ff) | run 33, sign-off command |
| core_clk insertion and skew, func | 3.5 ns, 0.6 ns at ss | 3.412 ns, 0.398 ns (release 1.3: 3.484, 0.487 ns) | run 33, `scripts/check_clocks.tcl` |
| core_clk insertion and skew, shift | 3.5 ns, 0.6 ns at ss | 3.412 ns, 0.398 ns (release 1.3: 3.812, 0.815 ns, missed) | run 33, `scripts/check_clocks.tcl` in shift mode |
| ctl_clk registers, func | inside the core_clk window (the floorplan document's goal: both clocks' registers within 0.6 ns) | 3.259 to 3.310 ns against core_clk's 3.014 to 3.412 ns; offset -0.101 ns, union 0.398 ns (release 1.3: offset 1.965 ns) | run 33, `scripts/check_clocks.tcl` |
| hold cells, core_clk to ctl_clk | figure | 1 (10.0 um2) (release 1.3: 362, 3,804 um2) | run 33, `scripts/crossing_hold.tcl` |
| TCP port register clock spread | 0.5 ns from the mean | met, 0.107 ns | run 33, sign-off command |
| clock slew at tt | 150 ps | 129.2 ps at worst, met | run 33, sign-off command |
| lane insertion | 1.5 ns | 1.118, 1.197, 0.924 ns | run 33, `scripts/check_clocks.tcl` |
| receive data-to-clock spread | 0.6 ns a lane | 0.108 ns and 0.108 ns | run 33, `scripts/check_clocks.tcl` |
| FC receive, setup and hold at the pins | 0 | lane 0: 1.94 and 1.71 ns at ss, 2.03 and 2.14 ns at ff; lane 1: 2.00 and 1.63 ns at ss, 2.05 and 2.11 ns at ff | run 33, `scripts/interface_table.py` |
| FC transmit, setup and hold at the pins | 0 | lane 0: 0.41 and 2.43 ns at ss, 1.06 and 2.03 ns at ff; lane 1: 0.12 and 2.42 ns at ss, 0.95 and 2.03 ns at ff | run 33, `scripts/interface_table.py` |
| TCP inputs and outputs, setup and hold | 0 | in: 0.56 and 0.59 ns at ss, 4.85 and 0.10 ns at ff; out: 4.91 and 0.93 ns at ss, 6.26 and 0.30 ns at ff | run 33, `scripts/interface_table.py` |
| AXI4-Lite inputs and outputs, setup and hold | 0 | in: 1.00 and 1.11 ns at ss, 8.55 and 0.33 ns at ff; out: 10.19 and 0.93 ns at ss, 11.77 and 0.28 ns at ff | run 33, `scripts/interface_table.py` |
| utilization | 46% plus or minus 2 points | 46.84% routed | run 33, `scripts/check_clocks.tcl` |
| outline | 6.00 to 6.10 mm2 | 6.064 mm2 (5977.24 by 1014.56 um) | run 33, sign-off command |
| global route overflow | 0 | 0 in every route of the flow's global routing stage | run 33, flow log |
| detailed route violations, antennas | 0 | 0 violations, no net over its antenna ratio | run 33, sign-off routing and antenna checks |
| slew and capacitance | cells' limits | met at every corner | run 33, sign-off command |
| static IR drop | 3% of the supply | 0.87% | run 33, sign-off command |
| DRC, LVS | no marker, clean | DRC and LVS passed | run 33, sign-off command |
| tx_frame_cycles | at most 272 | 272 | run 33, bench workload of the sign-off command |
| rx_frame_cycles | at most 272 | 272 | run 33, bench workload of the sign-off command |
| sustained decapsulation | set by the FC port, about 767 cycles a frame | 766 cycles a frame | run 33, bench workload of the sign-off command |
| in-order latency to the egress buffer | 7 core_clk cycles | every byte at edge 6, all 64 offset cases | run 33, `tests/latency` |
| cells | 37,000 planned, 74,000 locked (size check 1.5x) | 43,762 synthesized, 8-entry table | run 33, sign-off command |
| bench, coverage, mutants | every run passes, 90% lines and branches | passed | run 33, sign-off command |
| scan chains | eleven chains shift | every chain shifts on the routed netlist | run 33, `tests/scan` |
| reset, four-state | no control output unknown after reset | every checked output defined on the routed netlist | run 33, `tests/reset_x` |

Interface slacks are the worst path at the pins in func mode from the sign-off command's timing tables. The flow's own timing and the sign-off's, by mode and corner, are compared in the record of run 33. The insertion is set by `u_reorder/hole_waiting`, a capture register of the worst reorder path that the ECO stage gave a later clock (Open items).

## Release 1.4

Release 1.4 is built from commit 5b502a7 by run 33 and goes out from that run's routed database. The commit that records it changes only documents and run records, so its RTL, constraints, flow, sign-off configuration and views are those of 5b502a7. Run 33 is `make signoff` (with `SIGNOFF_ARGS=--record`, 7 threads) started from a clean checkout of 5b502a7 beside the locked limits, so that the lock group compared them; the checkout was not moved during the run. The sign-off command ended in:

    SIGNOFF PASS fcip: 31 passed; not applicable: frozen, levels, record

and `signoff run signoff/fcip.toml --release --out build/signoff/release` on the same build in:

    SIGNOFF PASS fcip: 32 passed; not applicable: frozen, levels

Every project step of `make signoff` passed: the clock check in func and in shift mode, the lane report, the scan shift test, the four-state reset simulation and the latency test (record of run 33). The committed views are those of run 32b, the same flow from reused stages, and the rebuilt group found run 33's equal to them. The release document lists the release's contents, figures and verdicts, and the integration document describes its use in the chip.

Release 1.3 was commit 1aeda2a, built by run 27 (SIGNOFF PASS, and SIGNOFF PASS with `--release`), with ctl_clk made by a divider and a test multiplexer; it met the core_clk insertion and skew in func mode only. Release 1.2 recorded run 24 (commit a3ce44e), releases 1.1 and 1.0 runs 20 and 15. All five have the same outline, pins and interfaces.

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
| `flow/` | OpenROAD-flow-scripts settings by stage and hooks: synthesis, floorplan, pins, power grid, scan, placement, clock trunk, timing repair, routing, the ECO stage |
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
make signoff     # the flow to GDS, the ECO stage, the sign-off command and the project's own checks (run 33: 2 h 28 min from a clean checkout at 7 threads)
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

Items that are not met stand in `signoff/pending` with their figures; it is empty at release 1.4, and no testbench item is open (`tb/pending` is absent). The landing checks run every item and report a listed miss as open rather than passed. The design is one flat level, so flat timing across a hierarchy does not apply.

The ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff` after the first extraction) first balances the core_clk branches on the sign-off's extraction (`flow/eco_clock.tcl`), then times the routed layout one corner a session, repairs the modes that miss, and routes every signal net again from the global routes, while the clock nets keep their wires and the wide-rule trunk keeps its wires through `flow/trunk_wires.tcl`; new cells are legalized off those wires' met1. These weaknesses stay:

* The west trunk stays in its row through the control repeater's place and met3's adjustment (runs 32b and 33), not through a rule that the router must keep; its half net still wanders 20 um about the row, and another placement may push it out again. The trunk's wires are not drawn by the flow.
* A delay cell whose input is a wide-rule trunk net is never edited by the ECO balance, so the branch behind it (tap 2sw in run 31a) can stay past the insertion target; in runs 32b and 33 no such branch lay outside the window.
* The global routing stage lets overflow through up to 200 tracks; runs 32b and 33 ended with none, run 31a with 7.
* The flow leaves hold from core_clk to ctl_clk to the ECO stage (`flow/flow_hold.tcl`), because the flow's two-corner sessions read ctl_clk's latency up to its gate at the slow corner at the fast one too; a path that the ECO stage cannot repair would reach sign-off unrepaired.
* The reorder path from the table's match logic to `hole_waiting` still rests on the ECO stage's capture clock moves (four registers in runs 32b and 33, at most 3.412 ns, 0.088 ns under the insertion target; five in run 31a, at most 3.486 ns). Its delay is in 36 cells after the launch register's 1.51 ns: a buffer and 21 cells of the table's entry and match logic (6.55 ns), four that carry the result 840 um west (1.31 ns) and ten of hole logic beside `hole_waiting` (2.50 ns) (record of run 33); no fix was tried after the RTL change of runs 28 and 29 was taken back.
* The sign-off command's copies of the project, in which it plants the faults, held no file under `build/signoff` although a fault's `needs` named it (runs 31a and 32b), so the clock fault reads the flow's extraction rather than the sign-off's; the flow's extraction is not the one the clock check judges in `make signoff`.

The checks that `signoff` makes are not repeated by the project's scripts; the scripts cover the clock targets, the receive capture spread, the per-lane skew report, utilization, the scan chains, four-state reset and the in-order latency, and each of them has a planted fault in `signoff/fcip.faults.toml`.
