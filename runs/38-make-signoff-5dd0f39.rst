Mended RTL: make signoff from a clean checkout
==============================================

Run 38 is ``make signoff`` (``SIGNOFF_ARGS=--record``, 12 threads on CPUs 2 to 13) from a clean clone of commit 5dd0f39 beside the locked limits, started at 16:20 UTC. It lays out the mended frame checks, receive lanes and reorder manager (commits 72dd28c, f9c0042 and 9b4c421) with the ECO legalization fix of run 37. The flow, the ECO stage, the finish, the extraction and the views passed, and so did the scan shift test, the four-state reset simulation and the latency test.

The sign-off step stopped at once::

    SIGNOFF ERROR: /var/cache/fcip-rel16/signoff/full holds files that signoff did not write; give another --out

A sign-off process of run 37, in a folder of the same name, had gone on after that run was stopped and had written its DRC and LVS tracebacks and fault logs there. The clock and lane steps, which read that folder's parasitics, failed with it. The stale folder was removed, the checkout was moved to 33562ff, which adds run 38's views and changes nothing that the flow reads, and ``signoff run signoff/fcip.toml --out build/signoff/full --record`` and ``signoff run signoff/fcip.toml --release --out build/signoff/release`` were started by hand on the same build, side by side, at 18:49. The clock check in both modes and ``make lanes`` were then run by hand on the new parasitics with the commands of ``tests/signoff.sh``.

Result
------

The sign-off command run by hand ended::

    SIGNOFF PASS fcip: 32 passed; not applicable: levels, record

and the release run beside it::

    SIGNOFF PASS fcip: 33 passed; not applicable: levels

The lock group compared the locked limits, the rebuilt group found the views built by run 38 equal to those committed at 33562ff (the same build's), the frozen group passed against the routed database before the ECO stage (28,285 nets rerouted), the record group of the release run found the figures within 2% of release 1.5's in ``runs/signoff.csv``, and the faults group passed every planted fault. The record run wrote run 38's figures to ``runs/signoff.csv``. The scan shift test, the four-state reset simulation, the latency test and ``make lanes`` passed.

The clock check failed in both modes on one figure::

    core_clk insertion                 3.504 ns         limit 3.500 ns             FAIL  u_encap/u_records/gen_record[2].stamp[12]$_DFF_P_/CLK
    core_clk skew                      0.509 ns         limit 0.600 ns             PASS  from u_tx_lane/u_fifo/storage[1][13]$_DFFE_PP_/CLK

ECO stage and the insertion miss
--------------------------------

The clock balance found the core_clk branches at 2.945 to 3.636 ns, set the window at 3.145 to 3.495 ns, and made 62 edits in its first pass, one in its second and none in its third, which left 17 branches outside the window on its estimate: the 16 egress queue gates about 0.05 ns early, and ``core_clk_tap_1se`` at 3.509 ns. One edit was a ``clkbuf_16`` ahead of the gate of encapsulator record 2::

    clock balance before  core     u_encap/u_records/gen_record\[2\].u_gate/u_gate                74 leaves 3.157 3.209 ns
    clock balance edit    u_encap/u_records/gen_record\[2\].u_gate/u_gate add sky130_fd_sc_hd__clkbuf_16, expected 3.394 to 3.446 ns
    clock balance after   core     u_encap/u_records/gen_record\[2\].u_gate/u_gate                74 leaves 3.368 3.421 ns  _clkbuf_16

The balance measures an edited branch on an estimate of its new nets. On the sign-off's extraction of the final route the same branch reaches 3.504 ns at ``stamp[12]``, 0.083 ns later than the balance read it, and sets the insertion. The stage's own clock check, on the flow's extraction of its route, passed in both modes. A resize of the added cell alone, tried on the timer with the final extraction, gives these latest arrivals in the branch:

============ ==========
delay cell   latest (ns)
============ ==========
clkbuf_16    3.504 (as built)
clkbuf_8     3.501
clkbuf_4     3.524
clkbuf_2     3.487
clkbuf_1     3.497
============ ==========

A resize changes the cell's pins, so its two nets, one of them a 16-load clock net, would be routed again, and 13 ps is within what such a route moves. No fix was made on the routed database, and the miss stands in ``signoff/pending``.

The slow session's setup repair gave four head target registers of the reorder manager a later clock (``op_head_target[20]`` to ``[23]``, 3.436 to 3.446 ns), and the slow step changed 70 cells, the fast one none. The incremental route of the 214 nets without wires stopped at 610 markers, both corrections released 314 nets and ended at the same markers, and the stage kept its full route (2,731 s for the routes and checks, 3,199 s for the stage)::

    eco: 214 nets routed again, 28752 of 50169 kept nets rerouted, 0 wires lost

Figures
-------

================================== ====================== ======================
item                               run 36 (release 1.5)   run 38
================================== ====================== ======================
setup, func, ss                    +0.107 ns              +0.017 ns (``slot_seq[1][14]`` to
                                                          ``hole_waiting``; +0.031 ns to
                                                          ``tcp_rx_ready``)
setup, func, ss, ECO stage check   +0.124 ns              +0.178 ns
(flow's extraction)
hold, worst                        +0.018 ns (shift, ff)  +0.021 ns (shift, ff)
core_clk insertion and skew, func  3.402, 0.457 ns        3.504, 0.509 ns
and shift
ctl_clk registers, offset          3.265 to 3.346 ns,     3.347 to 3.422 ns,
                                   -0.056 ns              -0.083 ns
hold cells, core_clk to ctl_clk    1 (10 um2)             2 (20 um2)
lane insertion                     1.107, 1.233, 0.934 ns 1.140, 1.221, 1.053 ns
utilization, routed                47.27%                 47.25%
cells, synthesized and placed      43,762 and 55,649      44,774 and 56,015
power, func, tt                    102.13 mW              102.40 mW
static IR drop                     0.87%                  0.87%
flow to the routed database        4,043 s (7 threads)    3,305 s (12 threads)
ECO stage                          4,224 s                3,199 s
================================== ====================== ======================

The reorder manager's worst paths end at ``hole_waiting`` and ``tcp_rx_ready``, as before. The synchronise transfer's wait now also depends on whether the first entry starts at D, which lies on the path into ``tcp_rx_ready``, and the flow's extraction read 0.16 ns more setup slack there than the sign-off's.

``runs/38-excerpts.txt`` holds the report lines, ``runs/38-routed.png`` the routed layout (``scripts/layout_image.py`` on the final DEF) and ``runs/38-clock-tree.png`` the core_clk network (``scripts/clock_tree.tcl`` and ``scripts/clock_tree_image.py`` on the final database and the sign-off's extraction at ss).

Not checked
-----------

The make signoff run did not reach its own sign-off verdict, because of the stale folder; the verdicts above come from the sign-off command run by hand on its build. Whether the flow at 12 threads rebuilds this layout byte for byte was not checked by a second run; the rebuilt group compares the views committed from this build with the same build. The west trunk's global route was not read in this run.
