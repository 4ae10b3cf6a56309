Spare cells and the ECO route, first flow run
=============================================

Run 35 is ``make signoff`` (``SIGNOFF_ARGS=--record``, 7 threads on CPUs 0 to 6) from a clean clone of commit 9589422 beside the locked limits, 19:38 to 22:05 UTC (2 h 27 min). It is the first flow run with the spare cells of the floorplan document (section Spare cells), the ECO route that keeps every unchanged wire (section ECO route) and the rule that the last global route ends with no overflow. An earlier start of the same run at commit b21817b stopped in global placement, because ``flow/spares.tcl`` read the block through a global variable and the flow sources the hook inside a procedure (fixed in 9589422). The checkout held release 1.4's views, so the rebuilt group was expected to fail; run 35's views were then committed for the release run.

Spares
------

Global placement placed 157 clusters, each with its 19 spares and tie cell, and every one of the 3,140 cells is in the final netlist with its kind. The floorplan check on the placed database passed: 157 clusters, the farthest register 158.5 um from a cluster's middle, utilization 46.31%.

============ ======= ============
cell         count   area (um2)
============ ======= ============
nand2_1      314     1,178.6
nor2_1       314     1,178.6
nand3_1      157     785.8
nor3_1       157     785.8
a21oi_1      157     785.8
o21ai_1      157     785.8
a22oi_1      157     1,178.6
o22ai_1      157     982.2
xor2_1       157     1,375.1
xnor2_1      157     1,375.1
mux2_1       157     1,767.9
inv_2        157     589.3
inv_4        157     982.2
buf_2        157     785.8
buf_4        157     1,178.6
sdfrtp_1     157     4,911.0
sdfxtp_1     157     4,125.2
conb_1       157     589.3
all          3,140   25,340.7
============ ======= ============

The total agrees with ``spares.rpt`` (25,340.6 um2) within rounding.

Global route and trunk
----------------------

Every global route of the stage ended with no overflow (0, 0, 0, 0, 0, 0, 0), so the new rule (FLW-0954) did not stop it. In the stage's final guides the west half net ``core_clk_half_w_clk`` lies at y 276 to 297 um and ``core_clk_branch_we_clk`` at y 276 to 290 um, within the trunk row (run 32b: 255 to 304 and 276 to 290 um), so the trunk stayed in its row without a new rule. The detailed route ended with no violation.

ECO stage
---------

The slow session balanced the branches, gave six reorder capture registers one ``clkbuf_1`` each, and changed 50 cells; it read +0.073 ns of setup at ss after its repairs. The fast session changed none. The route step found 160 nets without wires. The incremental route, after a restart for a new cell's pin without access (``u_reorder/read1_valid``), went 1,979, 928 and 916 violations and then 779 for 60 iterations, and the step stopped with FLW-0931. The 779 markers (672 shorts, 106 spacing, one cut short) follow released repeater nets that cross routing cells full of kept wires and supply vias (the floorplan document, section Incremental route on run 35). The stage then routed every signal net again from fast.odb:

======================================== ==================================================
item                                     run 35
======================================== ==================================================
route kept                               full (``route_kind``)
nets routed                              49,008, with 710 clock nets kept as fixed
violations                               0 after the first route, two antenna rounds
route and checks                         2,254 s at 7 threads, incremental attempt included
ECO stage                                2,578 s
wires that differ from the input         160 routed again and 28,294 of 49,577 kept nets
                                         rerouted (``route_compare.rpt``)
frozen group against the route before    27,812 nets rerouted, 35 cells added, 3 removed,
the stage                                15 resized, 6 moved; 4 of 4 items passed
stage check, flow's extraction           func setup +0.124 ns and hold +0.104 ns at ss,
                                         hold +0.032 ns (func) and +0.017 ns (shift) at ff,
                                         both clock checks passed
======================================== ==================================================

Two corrections of the incremental route, which release the signal nets named by the markers, were tried afterwards on run 35's ECO input (commit 9369db2, 7 threads on CPUs 7 to 13): both released 336 nets and both ended at the same 779 markers, so the stage of the release run keeps its full route.

Sign-off
--------

================================== ====================== ======================
item                               run 33 (release 1.4)   run 35
================================== ====================== ======================
spares                             none                   157 clusters, 3,140
                                                          cells, 25,341 um2
utilization, placed and routed     45.88%, 46.84%         46.31%, 47.27%
setup, func, ss                    +0.121 ns              +0.107 ns
hold, worst                        +0.019 ns              +0.018 ns (shift, ff)
core_clk insertion and skew, func  3.412, 0.398 ns        3.402, 0.457 ns
and shift
ctl_clk registers, offset          3.259 to 3.310 ns,     3.265 to 3.346 ns,
                                   -0.101 ns              -0.056 ns
hold cells, core_clk to ctl_clk    1 (10 um2)             1 (10 um2)
lane insertion                     1.118, 1.197, 0.924 ns 1.107, 1.233, 0.934 ns
power, func, tt                    102.08 mW              102.13 mW
placed cells, cell area            not recorded,          55,649, 458,886 um2
                                   433,464 um2
ECO route                          full, 48,651 nets      incremental stopped at
                                                          779 markers, then full
ECO stage                          2,027 s                2,578 s
verdict                            SIGNOFF PASS           SIGNOFF FAIL (rebuilt)
================================== ====================== ======================

The sign-off command ended::

    SIGNOFF FAIL fcip (not signed off): 31 passed; failed: rebuilt; not applicable: levels, record

The rebuilt group failed on all seven view items, because the checkout held release 1.4's views. The frozen group passed with the start named, and the faults group passed 7 of 7 items, the new ``missing_spare_cluster`` among them. Every project step but the sign-off passed: the clock check in both modes, the lane report, the scan shift test, the four-state reset simulation and the latency test.

Not checked
-----------

The flow's extraction and the stage's check read the clocks faster than the sign-off's extraction does (floorplan document, ECO route). The picture and the clock tree report of this run were not made; those of the release run are committed.
