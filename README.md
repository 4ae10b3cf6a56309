# Headcorn-FCIP

Headcorn-FCIP is the FCIP tunnel framing engine of one 2GFC port of a SAN extension router chip. It encapsulates Fibre Channel frames from the FC port into a byte stream for the TCP offload engine, and decapsulates the stream that the engine returns, reordered by sequence number and resynchronised on its headers, into frames for the FC port. It is one flat block, the top module `fcip`, in sky130hd at 75 MHz, with eight 512 x 32 SRAMs in one row across a 6:1 strip.

![routed layout](doc/fcip_routed.png)

The picture is the routed database of run 39 (after the ECO stage), without fill cells: the macro row in the middle, the reorder manager (blue) in the south band under the reorder banks with its read side along their north edge, the hunter and decapsulator (red) north of the reorder and egress banks, the transmit lanes (purple) at their north pins, the receive lanes (orange) over the ingress macros, the encapsulator (green) under and over the ingress macros, the control registers (brown) at the west end, the 157 spare cell clusters (cyan) in four rows along the bands and at the channel mouths, and buffers and taps in grey. `doc/fcip_clock_tree.png` shows the core_clk network of the same run, each cell coloured by its level below the pin, with each leaf group's mean insertion in ns, counting register and SRAM clock pins only.

**Status: signed off, release 1.6.** Release 1.6 holds the mended frame checks, receive lanes and reorder manager (RTL freeze), which correct five defects of release 1.5 that lose data or miss a count. It is built from commit 7f04a24 by run 39, `make signoff` from a clean checkout (12 threads), and its views are committed at 17744b9. The sign-off command on run 39's build at 17744b9 ended in SIGNOFF PASS, and in SIGNOFF PASS with `--release`, and every project step of `make signoff` passed (Release 1.6). The figures below are those of run 39.

## Targets and results

The table gives the figures of run 39 (`make signoff` from a clean checkout of 7f04a24, the sign-off command run again by hand on its build at 17744b9), with those of run 38 (the same RTL, whose layout missed the insertion) where they changed.

| target | specification | measured | run, source |
|---|---|---|---|
| core_clk period | 13.333 ns at ss_100C_1v60 with OCV, all corners | setup WNS +0.185 ns at ss in func mode, `slot_seq` to `tcp_rx_ready` (run 38: +0.017 ns) | run 39, sign-off command |
| hold, func | 0 at every corner | met, 0.073 ns at worst (ff) | run 39, sign-off command |
| hold, shift | 0 at every corner | met, 0.021 ns at worst (ff) | run 39, sign-off command |
| core_clk insertion and skew, func | 3.5 ns, 0.6 ns at ss | 3.492 ns, 0.375 ns, met (run 38: 3.504 ns missed, 0.509 ns) | run 39, `scripts/check_clocks.tcl` |
| core_clk insertion and skew, shift | 3.5 ns, 0.6 ns at ss | 3.492 ns, 0.375 ns, met | run 39, `scripts/check_clocks.tcl` in shift mode |
| ctl_clk registers, func | inside the core_clk window (the floorplan document's goal: both clocks' registers within 0.6 ns) | 3.143 to 3.217 ns; offset -0.276 ns, union 0.375 ns (run 38: offset -0.083 ns) | run 39, `scripts/check_clocks.tcl` |
| hold cells, core_clk to ctl_clk | figure | 2 (20.0 um2) | run 39, `scripts/crossing_hold.tcl` |
| TCP port register clock spread | 0.5 ns from the mean | met, 0.203 ns | run 39, sign-off command |
| clock slew at tt | 150 ps | 140.3 ps at worst, met | run 39, sign-off command |
| lane insertion | 1.5 ns | 1.138, 1.221, 1.049 ns | run 39, `scripts/check_clocks.tcl` |
| receive data-to-clock spread | 0.6 ns a lane | 0.152 ns and 0.158 ns | run 39, `scripts/check_clocks.tcl` |
| FC receive, setup and hold at the pins | 0 | lane 0: 1.91 and 1.72 ns at ss, 2.02 and 2.14 ns at ff; lane 1: 1.99 and 1.62 ns at ss, 2.05 and 2.11 ns at ff | run 39, `scripts/interface_table.py` |
| FC transmit, setup and hold at the pins | 0 | lane 0: 0.40 and 2.48 ns at ss, 1.05 and 2.05 ns at ff; lane 1: 0.23 and 2.50 ns at ss, 1.00 and 2.06 ns at ff | run 39, `scripts/interface_table.py` |
| TCP inputs and outputs, setup and hold | 0 | in: 0.20 and 0.59 ns at ss, 4.88 and 0.10 ns at ff; out: 5.08 and 0.89 ns at ss, 6.33 and 0.28 ns at ff | run 39, `scripts/interface_table.py` |
| AXI4-Lite inputs and outputs, setup and hold | 0 | in: 3.55 and 1.07 ns at ss, 9.62 and 0.31 ns at ff; out: 10.33 and 0.89 ns at ss, 11.82 and 0.26 ns at ff | run 39, `scripts/interface_table.py` |
| spare cells | clusters within 170 um of every register (the floorplan document's plan) | 157 clusters of 19 spares and a tie cell, 3,140 cells, 25,341 um2 | run 39, `spares.rpt`; the reach is checked by `scripts/check_floorplan.tcl` in the landing checks |
| utilization | 46% plus or minus 2 points | 47.24% routed | run 39, `scripts/check_clocks.tcl` |
| outline | 6.00 to 6.10 mm2 | 6.064 mm2 (5977.24 by 1014.56 um) | run 39, sign-off command |
| global route overflow | 0 on the last route of the stage | 0 in every route of the flow's global routing stage | run 39, flow log |
| ECO route | only the nets that the edits rewired, when that route closes | incremental route of 218 nets stopped at 574 markers after two corrections; full route kept: 218 nets routed again and 28,745 moved (stage report), 28,339 rerouted against the route before the stage (frozen group) | run 39, ECO stage report and sign-off command |
| detailed route violations, antennas | 0 | 0 violations, no net over its antenna ratio | run 39, sign-off routing and antenna checks |
| slew and capacitance | cells' limits | met at every corner | run 39, sign-off command |
| static IR drop | 3% of the supply | 0.87% | run 39, sign-off command |
| DRC, LVS | no marker, clean | DRC and LVS passed | run 39, sign-off command |
| tx_frame_cycles | at most 272 | 272 | run 39, bench workload of the sign-off command |
| rx_frame_cycles | at most 272 | 272 | run 39, bench workload of the sign-off command |
| sustained decapsulation | set by the FC port, about 767 cycles a frame | 766 cycles a frame | run 39, bench workload of the sign-off command |
| in-order latency to the egress buffer | 7 core_clk cycles | every byte at edge 6, all 64 offset cases | run 39, `tests/latency` |
| cells | 37,000 planned, 74,000 locked (size check 1.5x) | 44,774 synthesized, 8-entry table; 56,005 placed with the spares | run 39, sign-off command |
| bench, coverage, mutants | every run passes, 90% lines and branches | passed | run 39, sign-off command |
| scan chains | eleven chains shift | every chain shifts on the routed netlist | run 39, `tests/scan` |
| reset, four-state | no control output unknown after reset | every checked output defined on the routed netlist | run 39, `tests/reset_x` |
| power, func, tt | figure | 102.13 mW (run 38: 102.40 mW) | run 39, sign-off command |

Interface slacks are the worst path at the pins in func mode from the sign-off command's timing tables. The insertion is set by `core_clk_tap_2sw`, whose one delay cell sits on a trunk net that the ECO balance does not edit; it lay at 3.495 ns before the ECO stage and leaves 8 ps to the target (Open items). The reorder paths into `hole_waiting` and `tcp_rx_ready` are met with seven reorder registers clocked one stage later by the ECO stage, at 3.365 to 3.477 ns.

## Release 1.6

Release 1.6 is the last release. It is built from commit 7f04a24 by run 39 and goes out from that run's routed database, with the views committed at 17744b9, which changes nothing else; the commits that record it change only documents and run records, so its RTL, constraints, flow and sign-off configuration are those of 7f04a24, less the two rows of `signoff/pending` that stood for run 38's clock check miss, which run 39 meets. Run 39 is `make signoff` (with `SIGNOFF_ARGS=--record`, 12 threads) started from a clean checkout of 7f04a24 beside the locked limits, into an empty build folder; the checkout was not moved during the run, which took 2 h 28 min. Every project step of `make signoff` passed: the flow, the ECO stage, the extractions, the views, the clock check in func and in shift mode, the lane report, the scan shift test, the four-state reset simulation and the latency test. Its sign-off step ended in SIGNOFF FAIL on the rebuilt group alone, which compared the views committed at 7f04a24 (run 38's) with those of run 39; with run 39's views committed, the sign-off command run by hand on the same build from a clean checkout of 17744b9 ended in:

    SIGNOFF PASS fcip: 32 passed; not applicable: levels, record

and `signoff run signoff/fcip.toml --release --out build/signoff/release` on the same build in:

    SIGNOFF PASS fcip: 33 passed; not applicable: levels

The frozen group compares the final layout with the routed database before the ECO stage, and the record group found the figures within 2% of run 38's in `runs/signoff.csv` where it asks that. The placement, clock tree and routed database before the ECO stage are equal byte for byte to run 38's, so 12 threads rebuild them; a second run of the ECO stage was not made (record of run 39).

Release 1.6 differs from release 1.5 (run 36, commit a620a24) in its RTL, which the mends of the RTL freeze section change, in its layout, which the flow lays out anew, and in the ECO stage's clock balance, which reads a rewired clock net's extraction with its moved pin and ends its window at the insertion target (From release 1.5 to release 1.6). The spares, outline, pins, pin order and interfaces are those of release 1.5, and the ECO stage again kept its full route. The mends were laid out anew, not as an ECO of release 1.5, so no ECO script or metal patch for release 1.5's layout exists. The release document lists the release's contents, figures and verdicts.

Release 1.5 was commit a620a24, built by run 36 (SIGNOFF PASS, and SIGNOFF PASS with `--release`), the first with spares; it has the five defects. Release 1.4 was commit 5b502a7, built by run 33; release 1.3 was commit 1aeda2a, built by run 27, with ctl_clk made by a divider and a test multiplexer, which met the core_clk insertion and skew in func mode only. Release 1.2 recorded run 24 (commit a3ce44e), releases 1.1 and 1.0 runs 20 and 15. All seven have the same outline, pins and interfaces.

## RTL freeze

The RTL was frozen at commit 46c7ab1, the RTL of run 08. A later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit. Six changes followed release 1.3, each with its reason in its commit:

| commit | change | reason |
|---|---|---|
| ebc7028 | ctl_clk made by a core_clk gate opened every other cycle and held open in test mode, in place of the divider and the test multiplexer; the configuration and timestamp gates on core_clk with `ctl_phase` in their enables | the control branch of run 27 (floorplan document, section Control clock) |
| e953438 | the configuration, timestamp and counter-clear enables open on every edge in test mode | test-mode writes and counts must match the interface document while ctl_clk follows core_clk |
| 20c4066, taken back by f3c4a77 | the reorder hole decision from registered head candidates | `op_insert` to `hole_waiting` at 7.87 ns in the synthesized netlist; taken back because its placement did not route in time (runs 28 and 29) |
| 72dd28c | frame checks: the rest of a dropped or unstored frame ends at its own EOF word, and only a word with no frame open starts the discard up to the next SOF | a lone MID or EOF word after a frame dropped at its EOF word, dropped as too long or begun with ENC_EN 0 was not counted in ENC_DROP (specification, Frame checks); the encap run's lone-word cases fail on release 1.5 |
| f9c0042 | receive lanes: a lane in resync that shows its SOF half-word counts as waiting from the disagreeing pair on | the held SOF was given up after four or five discards of the other lane, not three, and the next good frame could pair with it and be lost (specification, Receive lanes); the encap run's SOF give-up cases fail on release 1.5 |
| 9b4c421 | reorder manager: a loss grows a lost entry that ends at its first byte; the hole timeout compares the cycles waited with HOLE_TIMEOUT as it stands; a synchronise transfer also waits while an entry starts at D | adjacent losses took an entry each and filled the table (model document, rule 7); a HOLE_TIMEOUT write or an `axi_rst_n` during a wait was not applied to it (interface, HOLE_TIMEOUT); a synchronise transfer cleared a lost range or held entry at D with in-order bytes behind it (specification, Reorder manager); the reorder and timeout runs' new cases fail on release 1.5 |

The bench, equivalence, scan, four-state reset and latency tests ran on the changed RTL in runs 30, 31a, 32b and 33, and the design, bench, coverage and mutant groups of the sign-off command, with the testmode run that the two mutants called for, on commit a947485. The three mends ran through the bench, the unit testbenches, the latency test and the design, bench, coverage and mutant groups on commit eb3a095, through the landing checks on 0a6dee3, and through the whole sign-off command and every project step in runs 38 and 39.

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
make signoff     # the flow to GDS, the ECO stage, the sign-off command and the project's own checks (run 39: 2 h 28 min from a clean checkout at 12 threads)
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

## From release 1.5 to release 1.6

Five defects of release 1.5 were found at the ports with legal input: a lone MID or EOF word after a frame dropped at its EOF word, dropped as too long or begun with ENC_EN 0 went uncounted in ENC_DROP; a lane that kept its SOF half-word after a disagreeing pair gave it up after four or five discards of the other lane, not three, so the next good frame could be lost; adjacent loss declarations took a table entry each and filled the table; a HOLE_TIMEOUT write or an `axi_rst_n` during a wait did not apply to that wait; and a synchronise transfer applied while an entry started at D discarded in-order bytes behind a lost range or a skip. Commits 72dd28c, f9c0042 and 9b4c421 mend them (RTL freeze), and the encap, reorder and timeout runs of the bench gained the cases that fail on release 1.5 and pass on the mended RTL (the verification document lists them); the bench keeps its twelve runs, which the design group allows. The reference model grows a lost entry with a loss and puts both lanes in resync after a disagreeing pair, and the interface, specification and integration documents state the behaviour that the mends make true.

Run 37, the first flow run of the mended RTL, stopped in the ECO stage's legalization on a tie cell's padding that a flow-placed antenna diode broke before any edit; 5dd0f39 reports such a cell and goes on. Run 38 is `make signoff` of 5dd0f39 from a clean checkout. Its sign-off step first stopped at once on files that a stopped process of run 37 had left in its output folder, so the sign-off command was run again by hand on the same build at 33562ff, which adds run 38's views, and the clock and lane steps after it (record of run 38). Its layout missed the core_clk insertion by 4 ps at one encapsulator record branch behind a delay cell that the ECO balance had added.

The cause lay in the balance, not in the route: its slow session read a rewired clock net's extraction as it was, so the pin that an added or removed delay cell displaced stayed on the net as a load while the new pin was none. On run 38's layout that put added cells ahead of taps 0.23 to 0.28 ns later on the estimate than at sign-off, one ahead of a record gate 0.08 ns earlier, and removed ones 0.14 ns earlier; and the window ended at a branch that the balance may not edit, at 3.495 ns, so the others could follow it there. Commits 573e403, bc78e58 and 7f04a24 read the extraction with each moved clock pin in the old pin's place (tried first by undoing run 38's edits on its signed-off layout, which then predicted its branches before its ECO within 0.05 ns), end the window at 3.40 ns, and stop the capture delay move at 3.46 ns; the landing checks gained a test of the rewrite. Run 39 is `make signoff` of 7f04a24 from a clean checkout, release 1.6 (Release 1.6; record of run 39). Figures on the sign-off's extraction at ss_100C_1v60 (records of runs 36, 38 and 39):

| target | specification | release 1.5 (run 36) | run 38 | run 39 (release 1.6) |
|---|---|---|---|---|
| setup WNS at ss, func | 0 | +0.107 ns | +0.017 ns (`slot_seq` to `hole_waiting`) | +0.185 ns (`slot_seq` to `tcp_rx_ready`) |
| hold WNS, worst of both modes | 0 | +0.018 ns | +0.021 ns | +0.021 ns |
| core_clk insertion and skew, func and shift | 3.5 ns, 0.6 ns | 3.402, 0.457 ns | 3.504, 0.509 ns (insertion missed) | 3.492, 0.375 ns |
| ctl_clk offset from core_clk, func | figure | -0.056 ns | -0.083 ns | -0.276 ns |
| hold cells, core_clk to ctl_clk | figure | 1 (10 um2) | 2 (20 um2) | 2 (20 um2) |
| lane insertion | 1.5 ns | 1.107, 1.233, 0.934 ns | 1.140, 1.221, 1.053 ns | 1.138, 1.221, 1.049 ns |
| utilization, routed | 46% plus or minus 2 points | 47.27% | 47.25% | 47.24% |
| cells, synthesized and placed | figure | 43,762 and 55,649 | 44,774 and 56,015 | 44,774 and 56,005 |
| ECO route | rewired nets only, when it closes | incremental stopped at 779 markers, full kept | incremental stopped at 610 markers, full kept | incremental stopped at 574 markers, full kept |
| ECO stage | figure | 4,224 s at 7 threads | 3,199 s at 12 threads | 2,685 s at 12 threads |
| power, func, tt | figure | 102.13 mW | 102.40 mW | 102.13 mW |
| verdict of the sign-off command, and with `--release` | SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS (by hand at 17744b9, with its views) |
| project steps of `make signoff` | all pass | all passed | clock check failed in both modes (insertion) | all passed |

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

Items that are not met stand in `signoff/pending` with their figures. At run 39 it is empty, and no testbench item is open (`tb/pending` is absent).

The mended RTL leaves these weaknesses in its tests, read off the bench's cases:

* The HOLE_TIMEOUT cases place each fill about 20 cycles clear of the cycle at which the skip is due, so the count is checked to within those cycles, not exactly, and the generator assumes that a register write takes 2 to 26 core_clk cycles to apply.
* The case of a synchronise transfer a few cycles after a hole timeout is not covered, and the lane give-up cases use 32 fixed phase steps of lane 1's clock.
* The loss-join sweep allows REO_SKIP one low where a loss may join the lost entry at D or follow it, and some of its delays pass on release 1.5 too.
* The reference model keeps 16 frame records where the block holds 17 (a frame leaves the queue when its read begins), so the encap run allows ENC_DROP one lower than the model.
* The Murphi message model applies a synchronise transfer at once rather than waiting for R and for an entry at D; the Murphi models were not changed or run for these mends.
* Three mutants survive, as on release 1.5; the verification document gives the reason why each cannot change a port.

The landing checks run every item and report a listed miss as open rather than passed. The design is one flat level, so flat timing across a hierarchy does not apply.

The ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff` after the first extraction) first balances the core_clk branches on the sign-off's extraction (`flow/eco_clock.tcl`), then times the routed layout one corner a session and repairs the modes that miss. It routes the nets that its edits rewired round every other wire, extracts that route and checks it at ss and ff and with the clock check, and falls back to a route of every signal net when the route leaves markers after two corrections or misses; the clock nets keep their wires, and the wide-rule trunk keeps its wires through `flow/trunk_wires.tcl`. These weaknesses stay:

* The incremental ECO route did not close on runs 35, 36, 38 and 39 (run 39: 218 nets, 574 markers after two corrections that released 310 nets): on runs 35 and 36, 779 markers along released repeater nets, which kept to the global routes that the ECO sessions gave them through routing cells that the kept wires and supply vias fill, and which releasing the 336 nets named by the markers did not clear (floorplan document, section Incremental route on run 35). A new global route of the released nets with the kept wires as blockages was not tried. The full route that the stage keeps rewrites most signal wires (27,812 nets against the route before the stage).
* The flow has no stage for a fix after tape-out: the ECO stage adds, sizes and moves cells, and no sign-off configuration holds the base layers of the released database (design review, row SP1). A spare flop joins a clock leaf that keeps no free place (row SP4), a path with 0.2 ns of slack can take a spare only within about 13 um of a cluster (row SP2), and a rewired net that detours round the macro row keeps its detour in the fallback route (row SP7).
* The kept trunk wires hold only the default spacing to wires routed beside them, not their rule's (row SP6), and the stage's own check reads the clocks and setup on the flow's extraction, which gave 0.118 ns less insertion than the sign-off's on run 33's clock wires, and 0.16 ns more setup slack on run 38's worst path but 0.085 ns less on run 39's.
* The west trunk stays in its row through the control repeater's place and met3's adjustment (runs 32b to 36), not through a rule that the router must keep; the trunk's wires are not drawn by the flow. In run 36's global routes the west half net lies at y 276 to 297 um, within the row.
* A delay cell whose input is a wide-rule trunk net is never edited by the ECO balance, so the branch behind it can stay past the insertion target. In runs 38 and 39 `core_clk_tap_2sw` lies so at 3.495 ns before the ECO stage, and it sets release 1.6's insertion at 3.492 ns, 8 ps under the target; its spread of 0.17 ns lies below the tap, in the flow's tree, which the ECO stage does not change. The balance's window now ends at 3.40 ns for every other branch.
* The balance measures an edited branch on the sign-off's extraction with each moved clock pin at the old pin's place; the rewired clock nets are routed again after it, which moved one reorder table branch 0.095 ns later than the balance left it on run 39 (0.015 ns on average over the branches without a capture move). A delay cell that it adds is expected to take the delay of its size elsewhere, which is wrong ahead of a tap, where it also unloads the cell before it and sharpens the slew into the tap's inverter: on run 38's layout a `clkbuf_8` added ahead of `core_clk_tap_4ne` moved that branch 0.03 ns at sign-off where 0.29 ns was expected, so such branches take more passes.
* An intermediate global route of the stage may end with up to 200 tracks of overflow; the last one must end with none (FLW-0954), and every route of runs 35 and 36 ended with none.
* The flow leaves hold from core_clk to ctl_clk to the ECO stage (`flow/flow_hold.tcl`), because the flow's two-corner sessions read ctl_clk's latency up to its gate at the slow corner at the fast one too; a path that the ECO stage cannot repair would reach sign-off unrepaired, and this exception has not been seen on a layout with such a miss.
* The reorder paths into `hole_waiting`, `tcp_rx_ready`, `event_skip` and the head target registers still rest on the ECO stage's capture clock moves (six registers in runs 35 and 36, the latest at 3.402 ns; seven in run 39, at 3.365 to 3.477 ns on the sign-off's extraction, against 3.348 to 3.446 ns on the stage's estimate). The delay of the worst of them lies in the table's entry and match logic and in the 840 um that carries the result west (record of run 33); no fix was tried after the RTL change of runs 28 and 29 was taken back.
* The integration document's slacks, scan chain lengths and power figures are those of release 1.5 (run 36) and were not measured again on release 1.6; the README's table and the release document give release 1.6's.
* The sign-off command's copies of the project, in which it plants the faults, held no file under `build/signoff` although a fault's `needs` named it (runs 31a and 32b), so the clock fault reads the flow's extraction rather than the sign-off's.

The checks that `signoff` makes are not repeated by the project's scripts; the scripts cover the clock targets, the receive capture spread, the per-lane skew report, utilization, the scan chains, four-state reset and the in-order latency, and each of them has a planted fault in `signoff/fcip.faults.toml`.
