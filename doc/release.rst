Release 1.6
===========

Release 1.6 is the last release. It is the routed layout of run 39 with its hand-off views, the RTL, the constraints, the flow and the sign-off configuration of commit 7f04a24 that built it, and the views committed at 17744b9, which changes nothing else. The commits that record the release change only documents and run records, and empty ``signoff/pending`` of the two rows that stood for run 38's clock check miss, which run 39 meets. Run 39 is ``make signoff`` from a clean checkout of commit 7f04a24, not moved during the run, in a folder beside the locked limits so that the lock group compared them, into an empty build folder: the flow to GDS with the spare cells and the core_clk network of the floorplan document (sections Spare cells and Clock trees), the ECO stage on the routed layout with its clock balance on the sign-off's extraction and its route, the whole sign-off command and the project's own checks.

Release 1.6 differs from release 1.5 (run 36, commit a620a24) in its RTL and in the ECO stage's clock balance. Commits 72dd28c, f9c0042 and 9b4c421 mend five defects of release 1.5's frame checks, receive lanes and reorder manager (README, RTL freeze), and the flow lays the mended RTL out anew, not as an ECO of release 1.5's layout. The balance now reads a rewired clock net's extraction with each moved clock pin in the old pin's place, and ends its window at the insertion target even where a branch that it may not edit lies later (the floorplan document, section Balance). The outline, pins, pin order, supply straps, spare cells and interfaces are those of release 1.5, and the ECO stage again kept its full route, since its incremental route stopped at 574 markers.

Every project check of ``make signoff`` passed. Its sign-off step compared the views committed at 7f04a24, run 38's, with run 39's and failed on that alone; with run 39's views committed, the sign-off command run by hand on the same build ended in SIGNOFF PASS, and ``signoff run signoff/fcip.toml --release`` in SIGNOFF PASS (Sign-off verdict). Every figure that rests on the SRAM's typical-only views is an estimate (see Estimates).

Contents
--------

================================ ========================================= ===============================================================
part                             where                                     notes
================================ ========================================= ===============================================================
abstract                         ``views/fcip.lef``                        committed, written by ``make views``
timing models                    ``views/fcip_MODE_CORNER.lib``            committed, func and shift at ss_100C_1v60, tt_025C_1v80 and
                                                                           ff_n40C_1v95, written by ``make views``
pin order                        ``views/fcip.pins``                       committed, written by ``make views``
GDS with fill                    ``build/flow/results/.../6_final.gds``    built by the flow, not committed
netlists                         ``build/views/fcip.v``, ``fcip.pg.v``     without and with supply pins, built by ``make views``
parasitics                       ``build/views/fcip_rcmin.spef``,          sign-off's extraction at ff_n40C_1v95 and ss_100C_1v60, copied
                                 ``fcip_rcmax.spef``                       by ``make views``
integration constraints          ``build/views/fcip_func.sdc``,            one file for each mode, built by ``make views``
                                 ``fcip_shift.sdc``
RTL                              ``rtl/``                                  frozen at commit 46c7ab1, with the changes that the README's
                                                                           RTL freeze section lists
constraints                      ``constraints/``                          func and shift modes, common clocks and ports, crossings
flow                             ``flow/``, ``scripts/``                   OpenROAD-flow-scripts settings and hooks by stage, checks,
                                                                           reports and the view scripts
sign-off configuration           ``signoff/``                              ``fcip.toml``, the locked limits ``fcip.limits.toml``,
                                                                           ``fcip.faults.toml`` and the open items in ``pending``
tests                            ``tests/``, ``tb/``, ``model/``           testbenches, scan, reset and latency tests, reference model
documents                        ``doc/``, ``runs/``                       specification, interface, floorplan, timing constraints,
                                                                           verification, reorder models, design review, integration,
                                                                           hand-off views, this document, and the run records
================================ ========================================= ===============================================================

The Hand-off views document describes each view and its generator, and the Integration document gives what the chip must provide at the block's edges.

Rebuilding
----------

``make signoff`` rebuilds the release from a checkout. It runs the flow to GDS (``make -C flow finish``), writes the final netlist, runs the extraction of the sign-off command into ``build/signoff/extraction``, runs the ECO stage on the routed layout (``make -C flow eco``), which balances the clock branches, repairs timing and routes the nets that it rewired, and, when it changed a cell, the finish, the netlist and the extraction again, builds the views from it (``make views SPEF_DIR=build/signoff/extraction/parasitics``), runs the whole sign-off command into ``build/signoff/full``, and then the project's own checks: the clock check in func and in shift mode, the lane report, the scan shift test, the four-state reset simulation and the latency test. The verdict is the last line of ``build/signoff_logs/signoff.log``. The committed views are refreshed by copying ``fcip.lef``, ``fcip.pins`` and the six models from ``build/views/`` to ``views/``, and the ``[[rebuilt]]`` entries of the sign-off configuration then compare the two. Run 39 took 2 h 28 min at 12 threads (``FLOW_CORES=12``). Its placement, tree and routed database before the ECO stage equal those of run 38, the same flow at 12 threads from a clean checkout of 5dd0f39, byte for byte; the global route database differs without a change in the routed layout. A second run of the ECO stage, which would show whether it rebuilds the final layout byte for byte, was not made (record of run 39).

Figures of run 39
-----------------

The slacks are those of the sign-off command of run 39 on its own extraction, with the derates of the timing constraints document (section On-chip variation), worst over every endpoint of the mode at each corner.

====== ============== =========== ===========
mode   corner         setup (ns)  hold (ns)
====== ============== =========== ===========
func   ss_100C_1v60   0.185       0.326
func   tt_025C_1v80   0.800       0.158
func   ff_n40C_1v95   1.004       0.073
shift  ss_100C_1v60   6.961       0.210
shift  tt_025C_1v80   10.168      0.067
shift  ff_n40C_1v95   11.359      0.021
====== ============== =========== ===========

The other figures of run 39 are these. The clock and lane figures come from ``scripts/check_clocks.tcl`` in each mode on the sign-off command's extraction at ss_100C_1v60 and from ``make lanes`` on the same extraction at ss_100C_1v60 and ff_n40C_1v95, the scan and reset figures from ``tests/scan`` and ``tests/reset_x`` on the routed netlist, and the rest from the sign-off command.

=============================== ========================================== ========================
figure                          run 39                                     target
=============================== ========================================== ========================
core_clk insertion, func        3.492 ns                                   3.5 ns
core_clk skew, func             0.375 ns                                   0.6 ns
core_clk insertion, shift       3.492 ns                                   3.5 ns
core_clk skew, shift            0.375 ns                                   0.6 ns
ctl_clk insertion, func         3.217 ns (registers at 3.143 to 3.217 ns)  3.5 ns
core_clk and ctl_clk skew, func 0.375 ns                                   0.6 ns
ctl_clk offset from core_clk    -0.276 ns (func mode)                      none
lane clock insertion            1.138, 1.221 and 1.049 ns                  1.5 ns
receive capture spread          0.152 ns (lane 0), 0.158 ns (lane 1)       0.6 ns
clock slew at tt_025C_1v80      140.3 ps                                   150 ps
spare cells                     157 clusters, 3,140 cells, 25,341 um2      the floorplan's plan
utilization                     47.24% routed                              44% to 48%
ECO route                       full route kept (incremental route         rewired nets only,
                                stopped at 574 markers); 28,339 nets       when it closes
                                rerouted against the route before it
power, func, tt_025C_1v80       102.1 mW (65.3 mW in the SRAMs)            none
static IR drop                  15.7 mV (0.87%)                            3% of the supply
DRC                             passed, no marker                          no marker
LVS                             passed                                     clean
antenna, detailed route         passed, 0 violations                       0
slew and capacitance            met at every corner                        cells' limits
equivalence, bench, coverage,   passed                                     pass
mutants, crossings
cells                           44,774 synthesized, 56,005 placed,         74,000 locked
                                5,558 registers
cell area, wire                 0.458 mm2 of cells, 3.32 m of wire         none
hold cells, core_clk to ctl_clk 2 (20.0 um2)                               none
scan chains                     every chain shifts                         every chain shifts
four-state reset                every checked output defined               no unknown output
=============================== ========================================== ========================

The core_clk insertion is set by ``core_clk_tap_2sw``, whose one delay cell sits on a trunk net that the ECO balance does not edit; it lay at 3.495 ns before the ECO stage and leaves 8 ps to the target. The worst reorder paths are met through the ECO stage's capture clock moves: seven reorder registers take their clock one stage later, at 3.365 to 3.477 ns (record of run 39).

Sign-off verdict
----------------

The sign-off step of ``make signoff`` in run 39 (``signoff run signoff/fcip.toml --out build/signoff/full --record``) ended as follows::

    SIGNOFF FAIL fcip (not signed off): 31 passed; failed: rebuilt; not applicable: levels, record

Its rebuilt group compared the views committed at 7f04a24, those of run 38, with run 39's: the abstract and the pin order were equal and the six timing models differed. Run 39's views were committed at 17744b9, and the sign-off command was run by hand on the same build from a clean checkout of 17744b9 (``signoff run signoff/fcip.toml --out build/signoff/hand --record``), which ended as follows::

    SIGNOFF PASS fcip: 32 passed; not applicable: levels, record

The lock group compared the locked limits with the copy in ``signoff/`` and passed, and the record group does not apply to a run that records. The frozen group compared the final layout with the routed database before the ECO stage and passed, and the faults group passed with every planted fault. Of the project's own checks in ``make signoff``, the clock check in both modes, the lane report, the scan shift test, the four-state reset simulation and the latency test passed.

``signoff run signoff/fcip.toml --release --out build/signoff/release`` on the same build, from another clean checkout of 17744b9, ended as follows::

    SIGNOFF PASS fcip: 33 passed; not applicable: levels

The release run adds the record group, which found the run's figures within 2% of those in ``runs/signoff.csv`` (then run 38's) where it asks that, and the fault planted only at a release. ``runs/signoff.csv`` now holds the figures that run 39 recorded.

Open items
----------

No item is open: ``signoff/pending`` is empty, and the testbench keeps no pending list (``tb/pending`` is absent). The README lists the weaknesses that stay, among them the 8 ps of insertion left by a branch that the ECO balance does not edit, the incremental ECO route that did not close, the lack of a stage for a fix after tape-out, the reorder paths' rest on capture clock moves and the west trunk's hold on its row through placement and a routing adjustment rather than drawn wires.

Estimates
---------

These figures are estimates, because the SRAM has a typical-only Liberty (TT 1p8V 25C), which is used at all three corners with derates of 0.90 and 1.10:

* every timing figure and every model arc through an SRAM, in the timing models of all three corners,
* the power and the static drop, whose SRAM share rests on the same view and on the 4 mW per SRAM that the specification sets,
* the slew at the SRAM address and mask pins, which the sign-off configuration holds to the design's 1.5 ns in place of the kit's 0.04 ns.

Glitch power is left out, because the activity comes from a simulation without cell delays.

Not checked
-----------

* the inside of the SRAMs, which DRC and LVS treat as black boxes, and the metal density,
* the LEF58_ENCLOSURE rules that the router's checker skips,
* crosstalk, and electromigration against any limit,
* capture with ``test_mode`` high and ``scan_en`` low, and fault coverage, for which no patterns were generated,
* the timing models against a flat timing run of a chip, and the chip's side of the interfaces.
