Mended RTL: make signoff with the ECO balance reading moved clock pins
======================================================================

Run 39 is ``make signoff`` (``SIGNOFF_ARGS=--record``, 12 threads on CPUs 2 to 13) from a clean clone of commit 7f04a24 beside the locked limits, into an empty build folder, started at 20:37 UTC. The checkout was not moved during the run. It lays out the mended RTL of run 38 with three changes to the ECO stage, all made after reading run 38's clock miss (below): the slow session reads the sign-off's extraction of a rewired clock net with the moved clock pin in the old pin's place (``moved_spef`` in ``flow/eco_clock.tcl``), the balance window ends at the insertion target even where a branch that the balance cannot edit lies later, and the capture delay move stops at 3.46 ns.

Cause of run 38's miss
----------------------

Every core_clk branch of run 38 was measured three ways: on the balance's last estimate (``clock_balance.rpt``), and on run 38's final layout with the sign-off's extraction and with the flow's extraction. Branches that the balance left alone agreed with the sign-off within 0.01 ns. Edited branches did not: a tap behind an added delay cell read 0.23 to 0.28 ns earlier at sign-off than on the estimate, an encapsulator record branch behind an added ``clkbuf_16`` 0.08 ns later (3.421 against 3.504 ns for ``gen_record[2]``), and an egress queue branch that lost its delay cell 0.14 ns later. The slow session kept each rewired clock net's extraction as it was, so the extraction still named the pin that the edit had displaced: that pin stayed on the net as a load (a tap's ``clkinv_16`` input on the net of the cell ahead of it) while the new cell's input was no load at all.

To try the correction before a run, run 38's balance edits and capture delay buffers were undone on its signed-off layout, and its branches before its ECO were predicted from the sign-off's extraction of that layout, once read unchanged and once with the moved pins renamed. Against the measure of those branches in run 38's balance report the error of the latest arrival was 0.04 ns on average and 0.16 ns at most read unchanged, and 0.01 ns and 0.05 ns with the pins moved; the largest errors left lay on nets that run 38's ECO route had routed again. The same run 38 balance set its window's end at 3.495 ns, where ``core_clk_tap_2sw`` lies behind a delay cell on a trunk net that it may not edit, so every other branch could lie up to 3.475 ns.

Two slow sessions of the changed stage were tried on run 38's build before the run, with 3 threads: one on the routed database after its ECO, which balanced but stopped in ``repair_design`` on a net whose global route no longer matched its pins (RSZ-0074), a fault of that input; and one on the routed database before its ECO with the extraction after it, which ran through its repair and whose fast session read the slow session's moved pins. The second showed that a moved pin whose old cell the extraction does not name joined the name map silently; 7f04a24 makes that stop the stage (FLW-0956). ``tests/eco/moved_spef.tcl`` in the landing checks tries the rewrite on small extractions; with the renaming turned off two of its cases fail.

Result
------

The flow, the ECO stage, the finish, the extractions, the views, the clock check in both modes, ``make lanes``, the scan shift test, the four-state reset simulation and the latency test passed (``runs/39-excerpts.txt``). The sign-off step of ``make signoff`` ended::

    SIGNOFF FAIL fcip (not signed off): 31 passed; failed: rebuilt; not applicable: levels, record

Every group passed but the rebuilt one, which compared the views committed at 7f04a24, those of run 38, with the views that this run built: the abstract and the pin order were equal, the six timing models differed. The views of run 39 were then committed (17744b9, which changes nothing else), and the sign-off command was started by hand on the same build from two clean clones of 17744b9 with the build folder linked in, one with ``--record`` and one with ``--release``, at 22:34 UTC, beside the sign-off step of ``make signoff`` that was still running. The out-of-memory killer stopped the ``--record`` run after 401 s, with three sign-off runs side by side; it was started again alone at 23:33 UTC. The release run ended::

    SIGNOFF PASS fcip: 33 passed; not applicable: levels

and the ``--record`` run started again::

    SIGNOFF PASS fcip: 32 passed; not applicable: levels, record

In the release run the lock group compared the locked limits, the rebuilt group found the committed views equal to this build's, the frozen group passed against the routed database before the ECO stage (28,339 nets rerouted), the record group found the figures within 2% of run 38's in ``runs/signoff.csv`` where it asks that, and the faults group passed every planted fault. The record run wrote run 39's figures to ``runs/signoff.csv``.

The clock check, on the extraction of the sign-off step of ``make signoff``, passed in both modes::

    core_clk insertion                 3.492 ns         limit 3.500 ns             PASS  u_reorder/op_word_target[2]$_DFF_P_/CLK
    core_clk skew                      0.375 ns         limit 0.600 ns             PASS  from u_decap/u_egress/slot_data[1][11]$_DFFE_PP_/CLK

The insertion is set by ``core_clk_tap_2sw``, which lay at 3.323 to 3.495 ns before the ECO stage and at 3.320 to 3.492 ns after it: its one delay cell has a trunk net at its input, so the balance may not edit it, and its spread lies below the tap. Every other branch ends by 3.477 ns.

Rebuild
-------

The placement, the clock tree and the routed database before the ECO stage (``3_place.odb``, ``4_cts.odb``, ``5_route_before_eco.odb``) are equal byte for byte to run 38's, the same flow at 12 threads from a clean checkout of 5dd0f39; the global route database differs, as between runs 35 and 36.

ECO stage
---------

The balance found the branches at 2.945 to 3.636 ns, set the window at 3.145 to 3.400 ns with ``core_clk_tap_2sw`` at 3.495 ns past it (FLW-0946), made 60 edits in its first pass, 17 in its second and none in its third, and left four branches outside the window on its estimate, at 3.119 to 3.495 ns in all. At the end of the slow session 53 clock pins were read moved. On the sign-off's extraction of the final route, the balance's last estimate of each branch's latest arrival was off by 0.015 ns on average over the 98 branches without a capture move, 0.095 ns at most (reorder table entry 1, later than estimated); the two branches with capture moves, ``core_clk_tap_1sw`` and ``core_clk_tap_1se``, lie 0.20 and 0.17 ns later than the balance left them, by the moves. The setup repair gave seven reorder registers one ``clkbuf_1`` stage each (``op_head_target[20]``, ``[10]``, ``[7]``, ``[27]``, ``op_d_load``, ``hole_waiting``, ``op_head_move``), estimated at 3.348 to 3.446 ns and measured at sign-off at 3.365 to 3.477 ns. The slow step changed 72 cells and the fast one 1. The incremental route of 218 nets stopped at 574 markers, both corrections released 310 nets and ended at the same markers, and the stage kept its full route (2,205 s for the routes and checks, 2,685 s for the stage)::

    eco: 218 nets routed again, 28745 of 50158 kept nets rerouted, 0 wires lost

Figures
-------

================================== ====================== ======================
item                               run 38                 run 39
================================== ====================== ======================
setup, func, ss                    +0.017 ns              +0.185 ns (``slot_seq[1][14]`` to
                                                          ``tcp_rx_ready``)
setup, func, ss, ECO stage check   +0.178 ns              +0.100 ns
(flow's extraction)
hold, worst                        +0.021 ns (shift, ff)  +0.021 ns (shift, ff)
core_clk insertion and skew, func  3.504, 0.509 ns        3.492, 0.375 ns
and shift
ctl_clk registers, offset          3.347 to 3.422 ns,     3.143 to 3.217 ns,
                                   -0.083 ns              -0.276 ns
hold cells, core_clk to ctl_clk    2 (20 um2)             2 (20 um2)
lane insertion                     1.140, 1.221, 1.053 ns 1.138, 1.221, 1.049 ns
receive capture spread             0.151, 0.159 ns        0.152, 0.158 ns
utilization, routed                47.25%                 47.24%
cells, synthesized and placed      44,774 and 56,015      44,774 and 56,005
power, func, tt                    102.40 mW              102.13 mW
static IR drop                     0.87%                  0.87%
TCP port register clock spread     0.188 ns               0.203 ns
clock slew, tt                     139.9 ps               140.3 ps
flow to the routed database        3,305 s                3,025 s
ECO stage                          3,199 s                2,685 s
================================== ====================== ======================

The reorder manager's worst path now ends at ``tcp_rx_ready`` (+0.185 ns), then two paths from ``tcp_rx_keep[5]`` to ``slot_end_carry`` (+0.200 and +0.219 ns). The flow's extraction, which the stage's own check reads, gave 0.085 ns less setup slack than the sign-off's here, where on run 38 it gave 0.16 ns more.

``runs/39-excerpts.txt`` holds the report lines, written by ``runs/excerpts.sh`` from the build; ``runs/39-routed.png`` shows the routed layout (``make -C flow image-final``) and ``runs/39-clock-tree.png`` the core_clk network (``scripts/clock_tree.tcl`` and ``scripts/clock_tree_image.py`` on the final database and the sign-off's extraction at ss).

Not checked
-----------

The sign-off verdicts come from the sign-off command run by hand on the run's build at the commit that adds its views; the sign-off step within ``make signoff`` compared run 38's views and failed on them alone. Whether the ECO stage at 12 threads rebuilds this final layout byte for byte was not checked by a second run. The insertion has 8 ps of room, set by a branch that the ECO stage does not edit. The west trunk's global route was not read in this run.
