West trunk route
================

Run 32 is two ``make signoff`` runs started side by side at 08:30 UTC, at 7 threads each with ``SIGNOFF_ARGS=--record``, from clones whose flow stages came from run 31a's build where their inputs had not changed (the stage stamps hash the inputs' content): run 32a, commit c1f6d4f, on CPUs 8 to 14, from run 31a's tree database, since it changes only a routing file; run 32b, on CPUs 0 to 6, from run 31a's placement, in a clone at c1f6d4f with one more commit there (3fa6972, the control repeater moved), which the main line carries as 4c385e8 after b4b0d22, a change of ``scripts/check_clocks.tcl`` alone (below); so the flow files of 4c385e8 equal those of run 32b but for comments. Neither run started from a clean checkout, so neither is a release run.

Why
---

Run 31a missed the core_clk insertion by 0.052 ns in both modes because the west half of the trunk switched 0.2 ns after the east one: its half and branch nets left the trunk row and ran 180 to 250 um south, beside the control feed's stem net in that row, and tap 2sw, behind a delay cell that the ECO balance does not edit, ended at 3.549 ns (record of run 31). Global routes of run 31a's tree database alone kept both nets in the row with met3's adjustment at 0, or with the control repeater 12 rows lower.

Changes
-------

* Commit c1f6d4f (runs 32a and 32b): met3's global routing adjustment 0 in place of 0.15 (``flow/routing_layers.tcl``).
* Commit 4c385e8 (run 32b only, in its clone as 3fa6972): the control repeater 13 rows below the trunk row in place of one (``flow/clock_trunk.tcl``), so that the stem's wide wire reaches it up the first branch channel and does not run in the west trunk row.

Global route
------------

The stage's own routes are not those of the trials: before its first route the stage puts repeaters on every net longer than 500 um (1,312 buffers in 1,169 nets) and legalizes, then repairs and routes again incrementally, and the trials had routed the tree database as it was. Spans of the trunk nets in the stage's final guides (``route.guide``), in um:

=================================== ======================= ======================= =======================
net                                 run 31a                 run 32a                 run 32b
=================================== ======================= ======================= =======================
``core_clk_half_w_clk``, y          110 to 297 (a)          62 to 290               255 to 304
``core_clk_branch_we_clk``, y       61 to 297 (a)           276 to 297              276 to 290
``core_clk_half_e_clk``, y          276 to 297              276 to 297              276 to 297
``core_clk_ctl_stem_clk``, y        in the trunk row        7 to 283                14 to 255
overflow of the stage's routes      1, 47, 44, 44, 7, 7, 7  0 (each)                0 (each)
total wire length, last route      4.33 m                  4.15 m                  4.16 m
=================================== ======================= ======================= =======================

(a) From run 31a's extraction (record of run 31).

In run 32a the west half net went 220 um down on met4 at x 1,504 um, east along y 62 to 69 um on met3 and back up at x 2,222 um. A copy of ``flow/global_route.tcl`` that wrote the guides after each of the stage's routes, run on run 31a's tree database in a scratch clone at 1 thread, showed the detour in the stage's first route already, after the repeaters, and kept by the three routes after it. Run 32a was stopped at 08:56 at the start of its detailed route. Run 32b shared its process group and was stopped by the same signal one minute into its detailed route; it was started again at 09:07 from its global route database, written in full at 08:55, and the flow went on from there.

In run 32b the stem runs along the core's south edge and up the first branch channel to the repeater, 35 um below the trunk row, and the west half and branch nets stay within the trunk row's routing cells. On the first extraction the west branch inverters switched 0.08 ns after the east ones, against 0.2 ns in run 31a (rising outputs at ss: branch we and ww 1.508 and 1.511 ns, ee and ew 1.424 and 1.425 ns; risers 2s and 2n 1.594 and 1.648 ns, against 1.809 and 1.871 ns in run 31a's final layout).

Control branch on the estimate
------------------------------

``scripts/control_branch.tcl`` on run 32b's tree database, func mode, ss, placement estimate: control feed output 2.028 ns (run 31a: 2.034), gate output 2.372 (2.378), ``ctl_clk_driver`` 2.754 (2.760), band buffers 3.140 and 3.178 (3.146 and 3.184), ctl_clk registers 3.423 to 3.515 (3.429 to 3.521), configuration registers 3.209 to 3.224, timestamp registers 3.303 to 3.321. The repeater's move changed the control branch by 6 ps.

The flow's repairs
------------------

After the tree the func-mode hold repair found 184 endpoints and inserted 109 hold buffers, the shift-mode pass 41 and 40 (run 31a: 183 and 108, 41 and 40). After global routing, 6 endpoints and 4 hold buffers (run 31a: 62 and 52). The detailed route took 46 minutes, beside the landing checks on the other cores for its first 18 minutes, and ended with no violation after two antenna repairs.

Tree on the first extraction
----------------------------

``scripts/check_clocks.tcl`` on the routed layout before the ECO stage and the sign-off's first extraction at ss, in both modes alike: core_clk registers and SRAM clock pins at 2.939 to 3.523 ns (run 31a: 2.966 to 4.194 ns), skew 0.584 ns, ctl_clk registers at 3.266 to 3.319 ns. The latest pin was a reorder table entry register behind its entry gate's delay cell (``g_entry[3]``), which the ECO balance removed.

ECO stage
---------

The slow session's balance set the window to 3.050 to 3.400 ns and made 17, 1 and 0 changes in three passes, with no FLW-0946 warning: every branch it had to make earlier could be made so. The branches ended at 3.051 to 3.379 ns. Setup at ss read -0.191 ns before the repair, which gave four reorder capture registers one clock buffer each (``hole_waiting`` 3.386 ns, ``event_skip`` 3.380 ns, ``op_head_target[21]`` 3.341 ns, ``op_head_target[20]`` 3.338 ns) and sized ``delivery_pointer[1]`` up, and left +0.086 ns on the session's parasitics (shift +6.654 ns). The fast session read hold at +0.018 ns in both modes at ff and changed nothing. The ECO route released 48,651 nets, kept 734 clock nets fixed, and ended with no violation after two antenna repairs; the stage took 54 minutes (run 31a: 84).

Clock check after the ECO stage
-------------------------------

``scripts/check_clocks.tcl`` on run 32b's final layout and the extraction that the sign-off command reads (ss_100C_1v60):

=================================== ===================== ===================== ===================== ============
item                                run 27                run 31a               run 32b               target
=================================== ===================== ===================== ===================== ============
core_clk insertion, func            3.484 ns              3.552 ns              3.412 ns              3.5 ns
core_clk skew, func                 0.487 ns              0.493 ns              0.398 ns              0.6 ns
ctl_clk insertion, func             5.886 ns (not judged) 3.319 ns              3.310 ns              3.5 ns
core_clk and ctl_clk skew, func     not judged            0.493 ns              0.398 ns              0.6 ns
ctl_clk offset from core_clk        1.965 ns              -0.233 ns             -0.101 ns             figure
core_clk insertion, shift           3.812 ns (not judged) 3.552 ns              3.412 ns              3.5 ns
core_clk skew, shift                0.815 ns (not judged) 0.493 ns              0.398 ns              0.6 ns
lane insertion                      1.114, 1.193, 1.086   1.121, 1.194, 0.934   1.118, 1.197, 0.924   1.5 ns
receive capture spread              0.102, 0.160 ns       0.112, 0.118 ns       0.108, 0.108 ns       0.6 ns
utilization                         46.84%                46.87%                46.84%                44 to 48%
=================================== ===================== ===================== ===================== ============

Every clock figure is met in both modes. The latest core_clk pin is ``u_reorder/hole_waiting``, one of the capture registers that the ECO repair gave a later clock (3.412 ns on the sign-off's extraction; in the ECO session 3.386 ns against 3.379 ns for the latest branch). The ctl_clk registers lie inside the core_clk span (3.014 to 3.412 ns).

Control branch
--------------

``scripts/control_branch.tcl`` on the same extraction, the same in func and shift mode:

================================== ============== ==============
part                               run 31a        run 32b
================================== ============== ==============
stem buffer, repeater outputs      not kept       0.960, 1.190
control feed output                1.831          1.821
ctl_clk gate output                2.174          2.162
``ctl_clk_driver`` output          2.565          2.550
band buffer outputs                2.969, 2.995   2.976, 2.989
ctl_clk registers                  3.252-3.319    3.259-3.310
configuration registers            3.262-3.280    3.211-3.232
timestamp registers                3.404-3.426    3.186-3.205
================================== ============== ==============

The configuration gate takes one delay cell (``clkbuf_16``, added by the ECO balance) and the timestamp gate none (run 31a: a ``clkbuf_4`` and a ``clkbuf_16``).

Crossings
---------

``scripts/crossing_hold.tcl`` in func mode on the same extraction:

=========================================== ======================= =======================
item                                        run 31a                 run 32b
=========================================== ======================= =======================
ctl_clk data pins fed from core_clk         84                      84
hold cells in their fan-in                  1 (10.0 um2)            1 (10.0 um2)
core_clk to ctl_clk, worst setup at ss, ff  +7.627, +10.756 ns      +7.753, +10.809 ns
core_clk to ctl_clk, worst hold at ss, ff   +0.170, +0.096 ns       +0.048, +0.049 ns
ctl_clk to core_clk, worst setup at ss, ff  +4.164, +10.057 ns      +4.275, +10.126 ns
ctl_clk to core_clk, worst hold at ss, ff   +1.383, +0.394 ns       +1.425, +0.407 ns
=========================================== ======================= =======================

The worst core_clk to ctl_clk hold path runs from the control reset synchroniser (``u_clk_rst/u_control_reset/stage2``) to the reset pin of ``u_regs/ready_delay[3]``; the worst ctl_clk to core_clk setup path from ``write_address_held`` to ``timestamp[24]``. At tt the core_clk to ctl_clk hold slack is +0.045 ns.

Sign-off
--------

The sign-off command on run 32b ended::

    SIGNOFF FAIL fcip (not signed off): 29 passed; failed: rebuilt; open: faults; not applicable: frozen, levels, record

Every group passed but two. The rebuilt group compared the clone's views, run 31a's, with run 32b's and failed on all 7; run 32b's views are committed with this record (cc03381). The faults group stayed open on ``late_control_clock``: its clean run stopped on ``SPEF=build/signoff/extraction/parasitics/ss_100C_1v60.spef names no file``, because the copy of the project in which the command plants a fault did not hold that file, although the fault's ``needs`` named it (the command notes that past 3 GB its copies lack built files of over 1 MB unless a fault's needs adds them); run 31a's clean run had stopped on the same line, and its record was wrong to put that on the insertion. Two runs of ``signoff run signoff/fcip.toml --only faults`` on run 32b's build, each with its own ``--out``, tried the fault with other parasitics: with a copy of the same extraction under ``build/fault_parasitics``, and with the flow's own extraction ``6_final.spef``. In both the clean run passed (3.298 ns of insertion in shift mode on the flow's extraction) and the planted fault failed on the insertion (4.148 ns), so that the group failed only on the pending row, under which nothing failed any more. Commit 0b06fe3 takes the flow's extraction for the fault, which needs no copy of the sign-off's files; commit d7c76f5 empties ``signoff/pending``. The lock group compared the locked limits and passed.

=================================== ============================== ============================== ==============================
item                                run 27                         run 31a                        run 32b
=================================== ============================== ============================== ==============================
setup, func, ss_100C_1v60           +0.122 ns                      +0.104 ns                      +0.121 ns
hold, worst of both modes           +0.019 ns                      +0.022 ns                      +0.019 ns
power, func, tt                     101.97 mW                      102.87 mW                      102.08 mW
cell area                           433,535 um2                    435,600 um2                    433,460 um2
wire length                         3.39 m                         3.43 m                         3.31 m
utilization                         46.84%                         46.87%                         46.84%
verdict                             SIGNOFF PASS                   SIGNOFF FAIL (stale rows)      SIGNOFF FAIL (views, fault)
=================================== ============================== ============================== ==============================

The flow's own timing against the sign-off's, worst slack by mode and corner (``scripts/flow_timing.tcl`` on the flow's extraction, ``scripts/timing_table.py``):

====== ============== ============ ============ ============ ============
mode   corner         flow setup   sign-off     flow hold    sign-off
====== ============== ============ ============ ============ ============
func   ss_100C_1v60   0.137        0.121        0.101        0.048
func   tt_025C_1v80   0.730        0.728        0.052        0.045
func   ff_n40C_1v95   0.950        0.954        0.032        0.049
shift  ss_100C_1v60   6.747        6.660        0.208        0.206
shift  tt_025C_1v80   10.091       10.117       0.065        0.064
shift  ff_n40C_1v95   11.286       11.380       0.018        0.019
====== ============== ============ ============ ============ ============

``make signoff`` ended with 14 steps passed and 1 failed, the sign-off command as above: the clock check in func and in shift mode, the lane report, the scan shift test, the four-state reset simulation and the latency test passed. The run took 3 hours 4 minutes from its restart at the detailed route to the last check (09:07 to 12:11 UTC), after 26 minutes of tree and global route before the stop. ``runs/32-excerpts.txt`` holds the sign-off command's group lines, the steps, the clock checks, the control branch, the crossings, the timing table and the ECO stage's lines; ``runs/32-clock-tree.png`` and ``runs/32-routed.png`` are the tree and the routed layout of run 32b.

The reorder path
----------------

The path from the reorder table to ``hole_waiting`` still needs later capture clocks: the ECO repair gave four capture registers one clock buffer each (up to 3.386 ns in its session, 3.412 ns on the sign-off's extraction), now 0.088 ns under the 3.5 ns insertion target against 0.016 ns in release 1.3 and 0.014 ns in run 31a (3.486 ns). On run 31a's routed layout before its ECO stage the worst path to ``hole_waiting`` ran from ``slot_seq[1][11]`` through 36 cells of the table's match and selection logic (11.65 ns of data path at ss); its delay is in the logic, not in wire, and the RTL change that registered the head candidates (20c4066) was taken back in runs 28 and 29 because its placement did not route in time. Nothing new was tried on it in run 32.

The clock check's warnings
--------------------------

``scripts/check_clocks.tcl`` printed 174 pairs of STA-0101 and STA-0361 warnings about an object named NULL on the extractions of runs 30 and 31a. A session on run 31a's final layout listed the drivers that the annotation report names: unused input ports (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``) and the outputs of the tree's load cells (``clkload*``), none of them on a net, for which ``get_nets`` returns the string NULL, which the check then passed to ``get_pins``. The check got the right answer (such a driver counted -1 loads, so it was never taken for an unannotated loaded net). Commit b4b0d22 skips a driver on no net, as ``scripts/lane_report.tcl`` does, and stops the check if the annotation report has no count line. On run 31a's final layout and extraction the new script printed no such warning and every judgement line equal to the old one's.

Clean placement
---------------

A clean clone of commit d7c76f5, whose flow files equal run 32b's but for comments, ran ``make -C flow place`` at 7 threads on CPUs 0 to 6 (12:25 to 12:41 UTC). Its synthesis, floorplan and every placement database had the same SHA-1 as run 32b's (``1_synth.odb`` 12b893ce..., ``3_place.odb`` 37c8a91f...), so the stages that run 32b took from run 31a's build are those that a clean run at this thread count builds. The same clone then ran ``make -C flow grt`` at 7 threads (12:44 to 13:03 UTC): ``4_1_cts.odb`` and ``4_cts.odb`` had run 32b's SHA-1 too, and of the global route stage the guides (``route.guide``) and the DEF written from ``5_1_grt.odb`` were equal to run 32b's, while the two ``5_1_grt.odb`` files differ in size by 20 bytes, for a reason not traced. The stages after global routing were not run in that clone.
