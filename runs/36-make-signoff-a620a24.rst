Release 1.5: make signoff from a clean checkout
===============================================

Run 36 is ``make signoff`` (``SIGNOFF_ARGS=--record``, 7 threads on CPUs 7 to 13) from a clean clone of commit a620a24 in a folder beside the locked limits, not moved during the run, 21:32 to 00:53 UTC (3 h 21 min). Commit a620a24 carries run 35's views and the ECO route's two corrections (9369db2); its flow is otherwise run 35's. ``signoff run signoff/fcip.toml --release --out build/signoff/release`` ran on the same build once the views step had passed, beside the sign-off command of ``make signoff``.

Result
------

The sign-off command ended::

    SIGNOFF PASS fcip: 32 passed; not applicable: levels, record

and the release run::

    SIGNOFF PASS fcip: 33 passed; not applicable: levels

The lock group compared the locked limits, the frozen group passed against the routed database before the ECO stage (27,812 nets rerouted, 35 cells added, 3 removed, 15 resized, 6 moved), the rebuilt group found the views equal to the committed ones, and the faults group passed 7 of 7 items, the release-only fault in the release run among them. All 15 steps of ``make signoff`` passed: the clock check in func and shift mode (0 failures each), the lane report, the scan shift test, the four-state reset simulation and the latency test.

Spares, global route and ECO stage
----------------------------------

Global placement placed the 157 clusters of the floorplan document (section Spare cells), 3,140 cells in 25,340.6 um2, and every global route of the stage ended with no overflow. The ECO stage's slow session changed 50 cells and the fast one none. The incremental route of the 160 nets without wires ended at 779 markers, and both corrections released 336 nets and ended at 779 markers again, so the stage routed every signal net again (``route_kind`` full) and kept that route.

============================================== ========================= =========================
item                                           run 35                    run 36
============================================== ========================= =========================
corrections of the incremental route           none (not in 9589422)     two, each 779 markers
route kept                                     full                      full
nets routed again, kept nets moved             160 and 28,294            160 and 28,294
(``route_compare.rpt``)
nets rerouted against the route before the     27,812                    27,812
stage (frozen group)
route and checks                               2,254 s                   3,805 s
ECO stage                                      2,578 s                   4,224 s
setup and hold, func, ss, stage check          +0.124 ns, +0.104 ns      +0.124 ns, +0.104 ns
(flow's extraction)
setup, func, ss, sign-off                      +0.107 ns                 +0.107 ns
============================================== ========================= =========================

The stage took 1,646 s longer than in run 35: the incremental route with its two corrections took 26 min (22:50 to 23:16) and the full route 32 min, while CI ran on the other cores. Every flow database from placement to the routed database before the ECO stage, the final database ``6_final.odb``, the route comparison and the views equal run 35's byte for byte; the global route database differs, as run 33's did from run 32b's, without a change in the routed layout, and the GDS differs in the date of its header. The routed picture is therefore run 35's as well.

Figures
-------

================================== ====================== ======================
item                               run 33 (release 1.4)   run 36 (release 1.5)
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
ECO route                          full, 48,651 nets      full, after the
                                                          incremental route and
                                                          two corrections
ECO stage                          2,027 s                4,224 s
whole run                          2 h 28 min             3 h 21 min
verdict                            SIGNOFF PASS           SIGNOFF PASS
================================== ====================== ======================

The latest core_clk register is ``u_reorder/event_skip``, one of six reorder capture registers that the ECO stage gave a ``clkbuf_1`` at its clock pin; the earliest is a register of the egress buffer's checksum. ``runs/36-excerpts.txt`` holds the report lines, and ``runs/36-routed.png`` the routed layout with the spare clusters in cyan (``scripts/layout_image.py`` on the final DEF).

Not checked
-----------

The incremental route's markers were read on run 35's layout (floorplan document, section Incremental route on run 35), not traced further on this one. A new global route of the released nets with the kept wires as blockages was not tried.
