Release 1.3
===========

Release 1.3 is the last release. The current commit rebuilds the control clock as a core_clk gate, and none of runs 30, 31a and 32b of it is signed off, and none was a clean run (README, Since release 1.3), so no later release has been made. The views committed at the current commit are run 32b's; those of release 1.3 stand at its commit.

Release 1.3 of the block ``fcip`` is the routed layout of run 27 with its hand-off views, the RTL, the constraints, the flow and the sign-off configuration that built and judged it. Run 27 is ``make signoff`` from a clean checkout: the flow to GDS with the core_clk network of the floorplan document (section Clock trees), the ECO stage on the routed layout with its clock balance on the sign-off's extraction, the whole sign-off command and the project's own checks. It was started from commit afbd65a, and its checkout was moved forward to aebfadd before the ECO stage and to 34ac03d, which commits the views and the emptied pending list, before the sign-off command; the flow stages read none of the files that these commits changed. Releases 1.2, 1.1 and 1.0 were the routed layouts of runs 24, 20 and 15. Run 27 has the same outline, pins, abstract and interfaces as run 24, and meets the core_clk insertion and skew that run 24 missed.

The sign-off command ended run 27 in SIGNOFF PASS, and every project check passed. ``signoff run signoff/fcip.toml --release`` on the same build ended in SIGNOFF PASS (Sign-off verdict). Every figure that rests on the SRAM's typical-only views is an estimate (see Estimates).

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
RTL                              ``rtl/``                                  frozen at commit 46c7ab1, unchanged since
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

``make signoff`` rebuilds the release from a checkout. It runs the flow to GDS (``make -C flow finish``), writes the final netlist, runs the extraction of the sign-off command into ``build/signoff/extraction``, runs the ECO stage on the routed layout (``make -C flow eco``), which balances the clock branches and repairs timing, and, when it changed a cell, the finish, the netlist and the extraction again, builds the views from it (``make views SPEF_DIR=build/signoff/extraction/parasitics``), runs the whole sign-off command into ``build/signoff/full``, and then the project's own checks: the clock check, the lane report, the scan shift test, the four-state reset simulation and the latency test. The verdict is the last line of ``build/signoff_logs/signoff.log``. The committed views are refreshed by copying ``fcip.lef``, ``fcip.pins`` and the six models from ``build/views/`` to ``views/``, and the ``[[rebuilt]]`` entries of the sign-off configuration then compare the two.

Figures of run 27
-----------------

The slacks are those of the sign-off command of run 27 on its own extraction, with the derates of the timing constraints document (section On-chip variation), worst over every endpoint of the mode at each corner.

====== ============== =========== ===========
mode   corner         setup (ns)  hold (ns)
====== ============== =========== ===========
func   ss_100C_1v60   0.122       0.307
func   tt_025C_1v80   0.812       0.155
func   ff_n40C_1v95   1.013       0.061
shift  ss_100C_1v60   6.996       0.206
shift  tt_025C_1v80   10.256      0.065
shift  ff_n40C_1v95   11.457      0.019
====== ============== =========== ===========

The other figures of run 27 are these. The clock and lane figures come from ``scripts/check_clocks.tcl`` on the sign-off command's extraction at ss_100C_1v60 and from ``make lanes`` on the same extraction at ss_100C_1v60 and ff_n40C_1v95, the scan and reset figures from ``tests/scan`` and ``tests/reset_x`` on the routed netlist, and the rest from the sign-off command.

=============================== ========================================== ========================
figure                          run 27                                     target
=============================== ========================================== ========================
core_clk insertion              3.484 ns                                   3.5 ns
core_clk skew                   0.487 ns                                   0.6 ns
ctl_clk offset from core_clk    1.965 ns (func mode)                       none
lane clock insertion            1.114, 1.193 and 1.086 ns                  1.5 ns
receive capture spread          0.102 ns (lane 0), 0.160 ns (lane 1)       0.6 ns
clock slew at tt_025C_1v80      134.8 ps                                   150 ps
utilization                     46.84%                                     44% to 48%
power, func, tt_025C_1v80       102.0 mW (65.3 mW in the SRAMs)            none
static IR drop                  15.7 mV (0.87%)                            3% of the supply
DRC                             passed, no marker                          no marker
LVS                             passed                                     clean
antenna, detailed route         passed, 0 violations                       0
slew and capacitance            met at every corner                        cells' limits
equivalence, bench, coverage,   passed                                     pass
mutants, crossings
cells                           44,375 synthesized, 52,122 placed,         74,000 locked
                                5,557 registers
cell area, wire                 0.434 mm2 of cells, 3.39 m of wire         none
scan chains                     11 chains shift at their traced lengths    every chain shifts
four-state reset                every checked output defined               no unknown output
=============================== ========================================== ========================

Sign-off verdict
----------------

The sign-off command of run 27 (``signoff run signoff/fcip.toml --out build/signoff/full --record``, within ``make signoff``) ended as follows::

    SIGNOFF PASS fcip: 30 passed; not applicable: lock, frozen, levels, record

The lock group found no lock to compare, because the run was made from a clone outside the work folder, and the record group does not apply to a run that records. The committed views were those that run 26, a trial of the same ECO stage on run 24's flow layout, had built, and the rebuilt group found the views of run 27 equal to them. Of the project's own checks in ``make signoff``, the clock check, the lane report, the scan shift test, the four-state reset simulation and the latency test passed.

``signoff run signoff/fcip.toml --release --out build/signoff/release`` on the same build, after the run had recorded its figures in ``runs/signoff.csv``, ended as follows::

    SIGNOFF PASS fcip: 31 passed; not applicable: lock, frozen, levels

The release run adds the record group, which found the run's figures within 2% of those recorded, and the planted faults marked for release.

Open items
----------

No item is open: ``signoff/pending`` and ``tb/pending`` are empty. ``runs/signoff.csv`` holds the figures that run 27 recorded. The README lists the weaknesses that stay, among them the control registers' core_clk insertion in shift mode and the ctl_clk offset in func mode.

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
