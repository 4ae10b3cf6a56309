# Headcorn-FCIP

Headcorn-FCIP is the FCIP tunnel framing engine of one 2GFC port of a SAN extension router chip. It encapsulates Fibre Channel frames from the FC port into a byte stream for the TCP offload engine, and decapsulates the stream that the engine returns, reordered by sequence number and resynchronised on its headers, into frames for the FC port. It is one flat block, the top module `fcip`, in sky130hd at 75 MHz, with eight 512 x 32 SRAMs in one row across a 6:1 strip.

![routed layout](doc/fcip_routed.png)

The picture is the routed database of run 32b (after the ECO stage), without fill cells: the macro row in the middle, the reorder manager (blue) in the south band under the reorder banks with its read side along their north edge, the hunter and decapsulator (red) north of the reorder and egress banks, the transmit lanes (purple) at their north pins, the receive lanes (orange) over the ingress macros, the encapsulator (green) under and over the ingress macros, the control registers (brown) at the west end, and buffers and taps in grey. `doc/fcip_clock_tree.png` shows the core_clk network of the same run, each cell coloured by its level below the pin, with each leaf group's mean insertion in ns, counting register and SRAM clock pins only.

**Status: the last signed-off design is release 1.3 (run 27, commit 1aeda2a); the current commit is not signed off.** Release 1.3 passed the sign-off command and every project check, with the core_clk tree at 3.484 ns of insertion and 0.487 ns of skew in func mode. In shift mode its control registers took core_clk at up to 3.812 ns with 0.815 ns of skew, past 3.5 and 0.6 ns, so the core_clk target was met in func mode only. Since then the control clock has been rebuilt as a core_clk gate (see Since release 1.3), which changed the RTL. Run 32b, the flow of the current commit, meets the core_clk tree in both modes, 3.412 ns of insertion and 0.398 ns of skew, with the control registers inside the core_clk window (0.101 ns before the latest core_clk register) and one hold cell between the two clocks. Its sign-off command ended in SIGNOFF FAIL on two groups only: the views, which were run 31a's in that run and are now run 32b's, and the planted clock fault, whose clean run found no parasitics file in the command's copy of the project and which now reads the flow's extraction. `signoff/pending` is empty. Run 32b was not a clean run (its stages to placement came from run 31a's build), so it is not a release: release 1.4 needs `make signoff` from a clean checkout of the current commit and `signoff run signoff/fcip.toml --release` on that build.

## Targets and results

The table gives the figures of release 1.3 (run 27). Those of the current commit are under Since release 1.3.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk period | 13.333 ns at ss_100C_1v60 with OCV, all corners | setup WNS +0.122 ns (run 24: +0.117 ns; run 20: -0.061 ns) | run 27, sign-off command |
| hold, func | 0 at every corner | met, 0.061 ns at worst (ff) | run 27, sign-off command |
| hold, shift | 0 at every corner | met, 0.019 ns at worst (ff) | run 27, sign-off command |
| core_clk insertion and skew | 3.5 ns, 0.6 ns at ss | 3.484 ns, 0.487 ns (run 24: 3.711, 0.766 ns) | run 27, `scripts/check_clocks.tcl` |
| TCP port register clock spread | 0.5 ns from the mean | met | run 27, sign-off command |
| clock slew at tt | 150 ps | 134.8 ps at worst, met | run 27, sign-off command |
| lane insertion | 1.5 ns | 1.114, 1.193, 1.086 ns | run 27, `scripts/check_clocks.tcl` |
| receive data-to-clock spread | 0.6 ns a lane | 0.102 ns and 0.160 ns | run 27, `scripts/check_clocks.tcl` |
| FC receive, setup and hold at the pins | 0 | lane 0: 1.93 and 1.73 ns at ss, 2.03 and 2.14 ns at ff; lane 1: 1.95 and 1.64 ns at ss, 2.03 and 2.11 ns at ff | run 27, `scripts/interface_table.py` |
| FC transmit, setup and hold at the pins | 0 | lane 0: 0.36 and 2.49 ns at ss, 1.04 and 2.06 ns at ff; lane 1: 0.25 and 2.50 ns at ss, 1.01 and 2.05 ns at ff | run 27, `scripts/interface_table.py` |
| TCP inputs and outputs, setup and hold | 0 | in: 0.62 and 0.46 ns at ss, 4.95 and 0.06 ns at ff; out: 4.99 and 0.83 ns at ss, 6.30 and 0.26 ns at ff | run 27, `scripts/interface_table.py` |
| AXI4-Lite inputs and outputs, setup and hold | 0 | in: 1.00 and 1.44 ns at ss, 8.60 and 0.40 ns at ff; out: 9.86 and 0.82 ns at ss, 11.68 and 0.26 ns at ff | run 27, `scripts/interface_table.py` |
| utilization | 46% plus or minus 2 points | 46.84% routed | run 27, `scripts/check_clocks.tcl` |
| outline | 6.00 to 6.10 mm2 | 6.064 mm2 (5977.24 by 1014.56 um) | run 27, sign-off command |
| global route overflow | 0 | 0 in the flow; the ECO stage's incremental global route left 239, which its detailed route absorbed | run 27, flow and ECO logs |
| detailed route violations, antennas | 0 | 0 violations, no net over its antenna ratio | run 27, sign-off routing and antenna checks |
| slew and capacitance | cells' limits | met at every corner | run 27, sign-off command |
| static IR drop | 3% of the supply | 0.87% | run 27, sign-off command |
| DRC, LVS | no marker, clean | DRC and LVS passed | run 27, sign-off command |
| tx_frame_cycles | at most 272 | 272 | bench workload, sign-off command |
| rx_frame_cycles | at most 272 | 272 | bench workload, sign-off command |
| sustained decapsulation | set by the FC port, about 767 cycles a frame | 766 cycles a frame | bench workload |
| in-order latency to the egress buffer | 7 core_clk cycles | every byte at edge 6, all 64 offset cases | `tests/latency` |
| cells | 37,000 planned, 74,000 locked (size check 1.5x) | 44,375 synthesized, 8-entry table | run 27, sign-off command |
| bench, coverage, mutants | every run passes, 90% lines and branches | passed | run 27, sign-off command |
| scan chains | eleven chains shift | every chain shifts on the routed netlist | run 27, `tests/scan` |
| reset, four-state | no control output unknown after reset | every checked output defined on the routed netlist | run 27, `tests/reset_x` |

Interface slacks are the worst path at the pins in func mode from the sign-off command's timing tables. The flow's own timing and the sign-off's, by mode and corner, are compared in the record of run 27.

## Release 1.3

Release 1.3 is the commit that records run 27 and goes out from its routed database. Run 27 is `make signoff` started from a clean checkout of commit afbd65a. During its flow stages, which read none of the files that changed, the checkout was moved forward twice: to aebfadd, whose ECO stage lets a core_clk capture register take its clock up to 3.48 ns, before the ECO stage began, and to 34ac03d, which commits the views and the emptied `signoff/pending`, before the sign-off command began. The flow's databases were byte for byte those of run 24, and the ECO stage printed the same lines as run 26, the trial of aebfadd whose views were committed. The sign-off command ended in SIGNOFF PASS with 30 groups passed (lock, frozen, levels and record not applicable), and `signoff run signoff/fcip.toml --release` on the same build ended in SIGNOFF PASS with 31 groups passed, the record group among them (lock, frozen and levels not applicable) (record of run 27). `doc/release.rst` lists its contents, figures and verdicts, and `doc/integration.rst` describes its use in the chip. Release 1.2 recorded run 24 (commit a3ce44e), with the core_clk tree at 3.711 and 0.766 ns; releases 1.1 and 1.0 recorded runs 20 and 15. All four have the same outline, pins and interfaces.

## RTL freeze

The RTL was frozen at commit 46c7ab1, the RTL of run 08. A later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit. Three changes followed release 1.3, each with its reason in its commit:

| commit | change | reason |
|---|---|---|
| ebc7028 | ctl_clk made by a core_clk gate opened every other cycle and held open in test mode, in place of the divider and the test multiplexer; the configuration and timestamp gates on core_clk with `ctl_phase` in their enables | the control branch of run 27 (floorplan document, section Control clock) |
| e953438 | the configuration, timestamp and counter-clear enables open on every edge in test mode | test-mode writes and counts must match the interface document while ctl_clk follows core_clk |
| 20c4066, taken back by f3c4a77 | the reorder hole decision from registered head candidates | `op_insert` to `hole_waiting` at 7.87 ns in the synthesized netlist; taken back because its placement did not route in time (runs 28 and 29) |

The bench, equivalence, scan, four-state reset and latency tests ran on the changed RTL in runs 30 and 31a, and the design, bench, coverage and mutant groups of the sign-off command, with the testmode run that the two mutants called for, on commit a947485.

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
make signoff     # the flow to GDS, the ECO stage, the sign-off command and the project's own checks (run 31a: 4 h 41 min from the tree at 7 threads)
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

## Since release 1.3

The control clock was rebuilt as a core_clk gate so that the control registers are one gated branch of the core_clk tree in both modes (floorplan document, section Control clock). Runs 28 to 30 built it. Run 29, with the reorder change, did not get through global routing in time, and the change was taken back. Run 30 went to the end and missed the clock targets by about 1 ns. Run 31a corrected three causes that run 30 showed: riser 2n's detour (met4's global routing adjustment, which left the stage's first route 194 tracks over), the ctl_clk gate's load (a buffer beside it), and the flow's two-corner hold repair of core_clk to ctl_clk paths, which the ECO stage's one-corner sessions now repair; and the ECO stage keeps new cells off the kept trunk wires. It missed the insertion by 0.052 ns because the west trunk's half and branch nets left the trunk row, where the control feed's stem ran beside them. Run 32b took met3's global routing adjustment to 0 and moved the control repeater 13 rows below the trunk row, so that the stem no longer runs in it; the west trunk stayed in its row and every route of the global routing stage ended with no overflow (met3's adjustment alone, run 32a, still sent the west half net 220 um south, and that run was stopped after global routing). Figures on the sign-off's extraction at ss_100C_1v60 (records of runs 30, 31 and 32):

| target | specification | release 1.3 (run 27) | run 30 | run 31a | run 32b |
|---|---|---|---|---|---|
| core_clk insertion and skew, func | 3.5 ns, 0.6 ns | 3.484, 0.487 ns | 4.479, 0.851 ns | 3.552, 0.493 ns | 3.412, 0.398 ns |
| core_clk insertion and skew, shift | 3.5 ns, 0.6 ns | 3.812, 0.815 ns | 4.567, 0.939 ns | 3.552, 0.493 ns | 3.412, 0.398 ns |
| ctl_clk offset from core_clk, func | figure | 1.965 ns | 0.087 ns | -0.233 ns | -0.101 ns |
| hold cells, core_clk to ctl_clk | figure | 362 (3,804 um2) | 524 (5,323 um2) | 1 (10 um2) | 1 (10 um2) |
| setup WNS at ss | 0 | +0.122 ns | -0.032 ns | +0.104 ns | +0.121 ns |
| hold WNS, worst of both modes | 0 | +0.019 ns | +0.022 ns | +0.022 ns | +0.019 ns |
| lane insertion | 1.5 ns | 1.114, 1.193, 1.086 ns | 1.121, 1.193, 0.934 ns | 1.121, 1.194, 0.934 ns | 1.118, 1.197, 0.924 ns |
| utilization | 46% plus or minus 2 points | 46.84% | 47.00% | 46.87% | 46.84% |
| power, func, tt | figure | 101.97 mW | 103.32 mW | 102.87 mW | 102.08 mW |
| verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL | SIGNOFF FAIL (stale pending rows, views, the clock fault) | SIGNOFF FAIL (views, the clock fault's parasitics) |

In run 32b the lane report, the scan shift test, the four-state reset simulation and the latency test passed, and every group of the sign-off command but the views and the faults passed. The ECO stage's balance kept the branches at 3.051 to 3.379 ns, and its setup repair gave four reorder capture registers a later clock, up to 3.412 ns on the sign-off's extraction, 0.088 ns under the target. Release 1.4 was not made: it needs a clean run of the current commit.

## Open items

Items that are not met stand in `signoff/pending` with their figures; it is empty at the current commit, since under run 32b nothing failed but the views, now committed, and the clock fault's parasitics path, now changed. Neither change was run through the sign-off command in full after it was made; the fault was tried alone with `--only faults` on run 32b's build. `tb/pending` is empty. The landing checks run every item and report a listed miss as open rather than passed. The design is one flat level, so flat timing across a hierarchy does not apply.

The ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff` after the first extraction) first balances the core_clk branches on the sign-off's extraction (`flow/eco_clock.tcl`), then times the routed layout one corner a session, repairs the modes that miss, and routes every signal net again from the global routes, while the clock nets keep their wires and the wide-rule trunk keeps its wires through `flow/trunk_wires.tcl`; new cells are legalized off those wires' met1. These weaknesses stay:

* The west trunk stays in its row through the control repeater's place and met3's adjustment (run 32b), not through a rule that the router must keep; its half net still wanders 20 um about the row, and another placement may push it out again. The trunk's wires are not drawn by the flow.
* A delay cell whose input is a wide-rule trunk net is never edited by the ECO balance, so the branch behind it (tap 2sw in run 31a) can stay past the insertion target; in run 32b no such branch lay outside the window.
* The global routing stage lets overflow through up to 200 tracks; run 32b's routes ended with none, run 31a's with 7.
* The flow leaves hold from core_clk to ctl_clk to the ECO stage (`flow/flow_hold.tcl`), because the flow's two-corner sessions read ctl_clk's latency up to its gate at the slow corner at the fast one too; a path that the ECO stage cannot repair would reach sign-off unrepaired.
* The reorder path from the table's match logic to `hole_waiting` still rests on the ECO stage's capture clock moves (four registers in run 32b, at most 3.412 ns, 0.088 ns under the insertion target; five in run 31a, at most 3.486 ns). Its delay is in 36 cells of logic (record of run 32); no fix was tried after the RTL change of runs 28 and 29 was taken back.
* The sign-off command's copies of the project, in which it plants the faults, held no file under `build/signoff` although a fault's `needs` named it (runs 31a and 32b), so the clock fault reads the flow's extraction rather than the sign-off's.
* The planted clock fault was seen to fail once on a bad input with the flow's extraction in a `--only faults` run on run 32b's build; a whole sign-off run has not yet run it.

The checks that `signoff` makes are not repeated by the project's scripts; the scripts cover the clock targets, the receive capture spread, the per-lane skew report, utilization, the scan chains, four-state reset and the in-order latency, and each of them has a planted fault in `signoff/fcip.faults.toml`.
