Control clock gate through the ECO stage
========================================

Run 30 was ``make signoff`` of the ctl_clk gate without the reorder change, at 7 threads on CPUs 8 to 14 (``FLOW_CORES=7``, ``SIGNOFF_ARGS=--record``). It was started three times from one clone. The first start (d2548ce, from a clean checkout) stopped in global routing. The second (6fe01f5) and third (1b54848) reused the stages up to the tree, whose inputs had not changed, and the third ran to the end. Its bench had neither the testmode nor the timestamp run, which came later (commits 5e065d5 and 98099c8). It shows the control registers level with the core_clk registers for the first time, and the core_clk tree a whole nanosecond late in columns 2 and 3 north.

Global route
------------

The first start stopped in the stock script's incremental route after the repair::

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

The first route had ended with 4 cells one track over (61 in the congestion table), which ``-allow_congestion`` let through, but global_route sets its congestion flag afresh at each call. Commit 890c8a5 wraps the command in the stage so that every route may end with overflow and keeps each route's figure. The second start then stopped after the stock antenna repair::

    [INFO GRT-0015] Inserted 11 diodes.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A session on the tree database showed the cause: after ``repair_antennas`` on a global route that ended with overflow, no routes are left for the estimate, and a ``global_route -start_incremental`` and ``-end_incremental`` pair after the diodes brings them back. Commit b152ef0 leaves the diodes to the antenna hook alone and follows each of its repairs with that pair. The third start routed with overflows of 4 (report), 62, 59, 59, 5, 5 and 5 (tables) in the stage's routes, and the detailed route ended with no violation.

Clock tree
----------

The ECO stage's balance on the sign-off's extraction found the branches at 2.910 to 4.563 ns, set its window to 4.213 to 4.563 ns, and left 76 branches outside it after four passes (3.767 to 4.554 ns). Taps 2ne, 2nw, 3ne and 3nw, the macro feeds 2n and 3n and the ctl_clk gate lay at 4.3 to 4.56 ns, about 1 ns after run 27. The routed trunk gives the cause:

=========================== ============== ============== ========================= ==============
net                         routed, um     span x, um     capacitance at ss, pF     stage, ns
=========================== ============== ============== ========================= ==============
core_clk_riser_2n_clk       2,209          2,233-2,976    0.382                     0.95
core_clk_riser_0n_clk       614            749-761        0.116                     0.24
core_clk_branch_we_clk      3,567          1,496-2,976    not read                  0.80
ctl_clk                     2,130          56-732         0.350                     1.47 (gate)
=========================== ============== ============== ========================= ==============

Riser 2n climbs the macro channel at x 2,246 um beside the branch net ``core_clk_branch_we_clk``, which now also feeds ``core_clk_gates_3n``, the north side feed of the egress queue gates at the top of the same channel. In run 27 that feed was ``core_clk_gates_3s`` in the south band. Both wide-rule nets ran about 740 um east before climbing (the trial below shows that the riser does so even alone), and the riser takes 0.95 ns where riser 0n, whose channel holds the counter gates' feed as well, takes 0.24 ns for a like load. The flow's balance on the placement estimate had put delay cells below riser 2n, which the detour made late instead. The ctl_clk gate (``sdlclkp_4``) drives its two band buffers 540 um apart over a net of 0.35 pF, and takes 1.47 ns, against 0.5 to 0.6 ns planned; the ECO stage's slow session read 1.65 ns of slew at the buffers' inputs, over the 1.5 ns limit.

The control branch stage by stage at ss_100C_1v60 on the sign-off's extraction (``scripts/control_branch.tcl``), the same in func and shift mode:

================================== ============== ============== ============== ==============
part                               run 27 func    run 27 shift   run 30 func    run 30 shift
================================== ============== ============== ============== ==============
control feed output                1.709          1.709          1.827          1.827
ctl_clk gate (divider, mux) output 4.430          2.356          3.300          3.300
band buffer outputs                5.066 (one)    2.992          4.187, 4.248   4.187, 4.248
ctl_clk registers                  5.450-5.566    3.375-3.492    4.496-4.567    4.496-4.567
configuration registers            5.696          3.622          3.881-3.900    3.881-3.900
timestamp registers                5.886          3.812          4.005-4.027    4.005-4.027
================================== ============== ============== ============== ==============

The configuration and timestamp gates took four delay cells each from the balance. The ctl_clk gate's branch was the latest of all and took none.

Clock check
-----------

``scripts/check_clocks.tcl`` on the sign-off's extraction at ss_100C_1v60:

=================================== ===================== ===================== ============
item                                run 27                run 30                target
=================================== ===================== ===================== ============
core_clk insertion, func            3.484 ns              4.479 ns              3.5 ns
core_clk skew, func                 0.487 ns              0.851 ns              0.6 ns
ctl_clk insertion, func             5.886 ns (not judged) 4.567 ns              3.5 ns
core_clk and ctl_clk skew, func     not judged            0.939 ns              0.6 ns
ctl_clk offset from core_clk        1.965 ns              0.087 ns              figure
core_clk insertion, shift           3.812 ns (not judged) 4.567 ns              3.5 ns
core_clk skew, shift                0.815 ns (not judged) 0.939 ns              0.6 ns
lane insertion                      1.114, 1.193, 1.086   1.121, 1.193, 0.934   1.5 ns
receive capture spread              0.102, 0.160 ns       0.113, 0.119 ns       0.6 ns
utilization                         46.84%                47.00%                44 to 48%
=================================== ===================== ===================== ============

The gate did what the plan asked of it in structure: the control registers are one gated branch of the core_clk tree in both modes, and the ctl_clk registers lie 0.087 ns after the latest core_clk register instead of 1.965 ns. The targets are missed by the detour of riser 2n and the slow gate output, not by the control branch's structure. The balance delayed the early branches toward the late ones, so the latest core_clk sink is a reorder table register (``u_reorder/u_table/g_entry[5]``) at 4.479 ns, and the earliest an SRAM clock pin of the encapsulator (``u_encap/u_ram_lo``) at 3.628 ns.

Crossings and power
-------------------

``scripts/crossing_hold.tcl`` in func mode:

=========================================== ======================= =======================
item                                        run 27                  run 30
=========================================== ======================= =======================
ctl_clk data pins fed from core_clk         203                     84
hold cells in their fan-in                  362 (3,804 um2)         524 (5,322.6 um2)
core_clk to ctl_clk, worst setup at ss      not kept                +1.997 ns
core_clk to ctl_clk, worst hold at ss, ff   not kept                +6.988, +2.588 ns
ctl_clk to core_clk, worst setup at ss, ff  not kept                +3.548, +9.926 ns
ctl_clk to core_clk, worst hold at ss, ff   not kept                +1.490, +0.305 ns
=========================================== ======================= =======================

The configuration and timestamp registers are core_clk registers now, so fewer ctl_clk pins take core_clk data, yet the hold cells on the remaining cones grew. The worst core_clk to ctl_clk paths end on the reset pins of the AXI4-Lite read data registers and carry 2.6 to 7.0 ns of hold slack, more than any path needs. The stage's two-corner repair after global routing reported 189 hold endpoints, ``u_regs/axi_rdata[1]`` the worst at -0.775 ns, while the one-corner ECO sessions found hold at -0.013 ns (ff) before repair. This looks like the trap that the sign-off command's help on closing describes, where a divided clock takes the slow corner's latency at the fast corner in a two-corner session, but that was not checked, and the hold cells were not counted by cause.

Sign-off
--------

The sign-off command ended::

    SIGNOFF FAIL fcip (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical, rebuilt, faults; not applicable: frozen, levels, record

The lock group compared the locked limits and passed. Equivalence, bench, gate simulation, coverage, mutants, crossings, clocks (ports), constraints, power and IR drop passed. What failed:

=============== =====================================================================================================
group           failure
=============== =====================================================================================================
rebuilt         the committed views are release 1.3's, and the views of this layout differ (expected for a new RTL)
slack           setup -0.032 ns at ss in func mode, ``u_reorder/op_insert`` to ``op_head_target[30]``, 2 endpoints
electrical      slew at ``axi_rdata[30]`` 2.225 ns and four more AXI4-Lite outputs at ss (1.505 ns at tt), and
                365.8 fF on the ctl_clk gate's output against 334.2 fF
routing, LVS,   5 shorts and 22 met1 spacing markers (13 m1.2 in DRC), each between a riser net and the output of a
DRC             delay cell that the ECO stage's balance placed beside the riser's top or foot (for example
                ``core_clk_riser_0n_clk`` with ``core_clk_macro_1n_delay_4_clk`` at 753.2, 853.2 um)
faults          the planted fault late_control_clock finds the clock check failing without its fault
=============== =====================================================================================================

The shorts are new. The ECO route keeps the trunk's wires and puts them back after routing (``restore_trunk: 19 trunk wires restored``), and the balance added delay cells at the riser ends, where the kept riser wires run over their pins. Run 27's balance made 57 edits, this one four passes of 85 to 91, so far more delay cells landed under kept wires. The gate's load is its two band buffers and their 540 um of wire. The AXI4-Lite output slews were not traced; the read data registers took the hold repair's worst endpoints after global routing, which is the likely cause.

=================================== ============================== ==============================
item                                run 27                         run 30
=================================== ============================== ==============================
setup, func, ss_100C_1v60           +0.122 ns                      -0.032 ns
hold, worst of both modes           +0.019 ns                      +0.022 ns
power, func, tt                     101.97 mW                      103.32 mW
cell area                           433,535 um2                    443,010 um2
wire length                         3.39 m                         3.47 m
utilization                         46.84%                         47.00%
verdict                             SIGNOFF PASS                   SIGNOFF FAIL
=================================== ============================== ==============================

The project's clock checks failed in both modes, as listed under Clock check, and the lane report, the scan shift test, the four-state reset simulation and the latency test passed (``runs/30-excerpts.txt``). The third start took 205 minutes, beside run 29 and other sessions on the same machine. The ECO stage had read setup at -0.485 ns before its repair, which gave seven reorder capture registers a later clock (up to 4.476 ns, under the latest register at 4.498 ns) and left +0.083 ns on its own parasitics.

Trial of two trunk fixes
------------------------

A trial from run 30's placement, at 8 threads on CPUs 0 to 7 and not committed, ran the tree and global route with two changes in ``flow/clock_trunk.tcl``: a north gate feed hangs as an inverter on its riser's net instead of as a buffer on the branch net, and a ``clkbuf_16`` beside the ctl_clk gate drives both band buffers. On the estimate the ctl_clk gate's registers came to 3.429 to 3.521 ns (run 30: 3.560 to 3.632 ns), and the flow's target rose from 3.257 to 3.327 ns. In the global route guides the branch net ``core_clk_branch_we_clk`` no longer left the trunk row (x 1,504 to 2,249 um, against 1,490 to 2,981 um), and the ctl_clk gate's own net shrank to its driver, but riser 2n still spanned x 2,229 to 2,974 um. The riser's detour is therefore not caused by the shared channel alone, and its cause is open. The trial went no further than global routing.

Not checked
-----------

The ctl_clk gate's slow output and the riser detour were found on the routed layout; neither was judged at global route, where the trunk's wires are not drawn. The hold cells were not split into those of the flow's two-corner repair and those of the ECO stage.
