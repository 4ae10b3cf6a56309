Release 1.5
===========

Release 1.5 is the last release. It is the routed layout of run 36 with its hand-off views, the RTL, the constraints, the flow and the sign-off configuration of commit a620a24 that built and judged it. The commits that record the release change only documents and run records. Later commits mend five defects of its RTL and are not part of the release, which is rebuilt from a620a24, with the views committed there (README, From release 1.5 to the mended RTL). Run 36 is ``make signoff`` from a clean checkout of commit a620a24, not moved during the run, in a folder beside the locked limits so that the lock group compared them: the flow to GDS with the spare cells and the core_clk network of the floorplan document (sections Spare cells and Clock trees), the ECO stage on the routed layout with its clock balance on the sign-off's extraction and its route, the whole sign-off command and the project's own checks. The views committed at a620a24 are those of run 35, the same flow from a clean checkout of 9589422, and the rebuilt group found run 36's views equal to them.

Release 1.5 differs from release 1.4 (run 33, commit 5b502a7) in three ways. The base layers carry 157 clusters of spare cells, 19 spares and a tie cell each (3,140 cells, 25,341 um2), so that a functional fix can change metal and vias only; the integration document gives where they lie and how a fix uses them. The ECO stage routes only the nets that its edits rewired when that route closes, checks it on its own extraction, and otherwise routes every signal net again; on run 36's layout the incremental route stopped at 779 markers after two corrections, so the stage kept its full route, as release 1.4 did. The last global route of the flow must end with no overflow. The RTL, outline, pins, pin order and interfaces are those of releases 1.0 to 1.4.

The sign-off command ended run 36 in SIGNOFF PASS, and every project check passed. ``signoff run signoff/fcip.toml --release`` on the same build ended in SIGNOFF PASS (Sign-off verdict). Every figure that rests on the SRAM's typical-only views is an estimate (see Estimates).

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

``make signoff`` rebuilds the release from a checkout. It runs the flow to GDS (``make -C flow finish``), writes the final netlist, runs the extraction of the sign-off command into ``build/signoff/extraction``, runs the ECO stage on the routed layout (``make -C flow eco``), which balances the clock branches, repairs timing and routes the nets that it rewired, and, when it changed a cell, the finish, the netlist and the extraction again, builds the views from it (``make views SPEF_DIR=build/signoff/extraction/parasitics``), runs the whole sign-off command into ``build/signoff/full``, and then the project's own checks: the clock check in func and in shift mode, the lane report, the scan shift test, the four-state reset simulation and the latency test. The verdict is the last line of ``build/signoff_logs/signoff.log``. The committed views are refreshed by copying ``fcip.lef``, ``fcip.pins`` and the six models from ``build/views/`` to ``views/``, and the ``[[rebuilt]]`` entries of the sign-off configuration then compare the two. Run 36 took 3 h 21 min at 7 threads (``FLOW_CORES=7``). Its placement, tree, routed database before the ECO stage, final database and views equal those of run 35, the same flow at 7 threads from a clean checkout of 9589422, byte for byte; the global route database differs without a change in the routed layout, and the GDS differs in the date of its header (record of run 36).

Figures of run 36
-----------------

The slacks are those of the sign-off command of run 36 on its own extraction, with the derates of the timing constraints document (section On-chip variation), worst over every endpoint of the mode at each corner.

====== ============== =========== ===========
mode   corner         setup (ns)  hold (ns)
====== ============== =========== ===========
func   ss_100C_1v60   0.107       0.039
func   tt_025C_1v80   0.720       0.046
func   ff_n40C_1v95   0.949       0.046
shift  ss_100C_1v60   6.699       0.202
shift  tt_025C_1v80   10.138      0.062
shift  ff_n40C_1v95   11.382      0.018
====== ============== =========== ===========

The other figures of run 36 are these. The clock and lane figures come from ``scripts/check_clocks.tcl`` in each mode on the sign-off command's extraction at ss_100C_1v60 and from ``make lanes`` on the same extraction at ss_100C_1v60 and ff_n40C_1v95, the scan and reset figures from ``tests/scan`` and ``tests/reset_x`` on the routed netlist, and the rest from the sign-off command.

=============================== ========================================== ========================
figure                          run 36                                     target
=============================== ========================================== ========================
core_clk insertion, func        3.402 ns                                   3.5 ns
core_clk skew, func             0.457 ns                                   0.6 ns
core_clk insertion, shift       3.402 ns                                   3.5 ns
core_clk skew, shift            0.457 ns                                   0.6 ns
ctl_clk insertion, func         3.346 ns (registers at 3.265 to 3.346 ns)  3.5 ns
core_clk and ctl_clk skew, func 0.457 ns                                   0.6 ns
ctl_clk offset from core_clk    -0.056 ns (func mode)                      none
lane clock insertion            1.107, 1.233 and 0.934 ns                  1.5 ns
receive capture spread          0.129 ns (lane 0), 0.117 ns (lane 1)       0.6 ns
clock slew at tt_025C_1v80      131.5 ps                                   150 ps
spare cells                     157 clusters, 3,140 cells, 25,341 um2      the floorplan's plan
utilization                     46.31% placed, 47.27% routed               44% to 48%
ECO route                       full route kept (incremental route         rewired nets only,
                                stopped at 779 markers); 27,812 nets       when it closes
                                rerouted against the route before it
power, func, tt_025C_1v80       102.1 mW (65.3 mW in the SRAMs)            none
static IR drop                  15.7 mV (0.87%)                            3% of the supply
DRC                             passed, no marker                          no marker
LVS                             passed                                     clean
antenna, detailed route         passed, 0 violations                       0
slew and capacitance            met at every corner                        cells' limits
equivalence, bench, coverage,   passed                                     pass
mutants, crossings
cells                           43,762 synthesized, 55,649 placed,         74,000 locked
                                5,556 registers
cell area, wire                 0.459 mm2 of cells, 3.32 m of wire         none
hold cells, core_clk to ctl_clk 1 (10.0 um2)                               none
scan chains                     11 chains shift at their traced lengths    every chain shifts
four-state reset                every checked output defined               no unknown output
=============================== ========================================== ========================

The worst reorder paths are met through the ECO stage's capture clock moves: six reorder registers take their clock later, and the latest of them, ``event_skip``, sets the core_clk insertion at 3.402 ns, 0.098 ns under the target (record of run 36).

Sign-off verdict
----------------

The sign-off command of run 36 (``signoff run signoff/fcip.toml --out build/signoff/full --record``, within ``make signoff``) ended as follows::

    SIGNOFF PASS fcip: 32 passed; not applicable: levels, record

The lock group compared the locked limits with the copy in ``signoff/`` and passed, and the record group does not apply to a run that records. The frozen group compared the final layout with the routed database before the ECO stage and passed, with 27,812 nets rerouted. The rebuilt group found the views of run 36 equal to the committed ones, those of run 35, and the faults group passed with every planted fault, the spare cluster taken out of the placement among them. Of the project's own checks in ``make signoff``, the clock check in both modes, the lane report, the scan shift test, the four-state reset simulation and the latency test passed.

``signoff run signoff/fcip.toml --release --out build/signoff/release`` on the same build ended as follows::

    SIGNOFF PASS fcip: 33 passed; not applicable: levels

The release run adds the record group, which found the run's figures within 2% of those in ``runs/signoff.csv``, and the fault planted only at a release. It ran on the same build beside the sign-off command of ``make signoff``, once the views step had passed.

Open items
----------

No item is open: ``signoff/pending`` is empty, and the testbench keeps no pending list (``tb/pending`` is absent). ``runs/signoff.csv`` holds the figures that run 36 recorded. The README lists the weaknesses that stay, among them the incremental ECO route that did not close, the lack of a stage for a fix after tape-out, the reorder paths' rest on capture clock moves and the west trunk's hold on its row through placement and a routing adjustment rather than drawn wires.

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
