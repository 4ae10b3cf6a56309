Riser route, control band buffers and the flow's hold
=====================================================

Run 31 is two ``make signoff`` runs started side by side, each from a clone whose flow stages up to placement were copied from run 30's build, since their inputs had not changed (no change under ``rtl/``, ``constraints/`` or the placement stages' files between commit 1b54848 and these). Both ran at 7 threads with ``SIGNOFF_ARGS=--record``: run 31a, commit 5531847, on CPUs 8 to 14, and run 31b, commit 59a1734, on CPUs 0 to 6. They differ only in the ctl_clk gate's band buffers (below). Run 31b was stopped in its finish stage, after its detailed route, once run 31a's extraction had shown that the control branch no longer sets the tree's insertion; commit 0d90ffa takes its change back. Neither run started from a clean checkout, so neither is a release run.

Global route trials
-------------------

Before the runs, global routes of run 30's databases, each at 4 threads in a session of its own with the flow's routing layers and adjustments and one change, looked for the cause of riser 2n's detour. Spans are those of the written guides, in um:

================================== ================ ======================= =================== =================
database                           met4 adjustment  other change            overflow, tracks    riser 2n span x
================================== ================ ======================= =================== =================
``5_1_grt.odb`` (after repairs)    0.15             none                    0                   2,228 to 2,249
``5_1_grt.odb``                    0.15             ``pin_access`` first    0                   2,228 to 2,249
``5_1_grt.odb``                    0                none                    0                   2,228 to 2,249
``5_1_grt.odb``                    0.15             risers without the rule 0                   2,228 to 2,249
``4_cts.odb`` (before repairs)     0.15             none                    194                 2,228 to 2,980
``4_cts.odb``                      0                none                    0                   2,228 to 2,256
================================== ================ ======================= =================== =================

The detour comes from the stage's first route. On the tree database, before the stage's repair and repeaters, the route ends with 194 tracks of overflow (103 on met3, 91 on met4), and riser 2n, a wide-rule net of double width and spacing, finds no room on met4 in its macro channel (x 2,215.8 to 2,275.6 um), where four supply straps and 29 reorder nets already cross at mid-height, 3 to 5 in each routing cell. It then climbs the next channel east, at x 2,974 um, and comes back. The incremental routes after the repairs reroute only the nets that the repairs touched, so the riser kept its detour to the end, although a fresh route of the repaired database finds it a straight path. With met4 held back by nothing (adjustment 0 in place of 0.15) the first route ends with no overflow and every riser straight; met4 carries 7% of the demand. Commit 5a9b3fd takes that setting. The same trials put ``axi_rdata[30]``, whose routed net in run 30 ran from its pin at y 653 um north to y 838 um, east to channel 1 and back through the south band to its buffer (2.225 ns of slew at ss), on a straight path up the west end gap.

Changes
-------

* Commit 5a9b3fd: met4's global routing adjustment 0, as above.
* Commit c790b45 (the trial of run 30): a north gate feed hangs as an inverter on its riser's net instead of as a buffer on the branch net, and a ``clkbuf_16`` beside the ctl_clk gate drives both band buffers (run 31a).
* Commit 84dc9aa: the flow's two-corner repairs leave hold from core_clk to ctl_clk out (``flow/flow_hold.tcl``), because there ctl_clk takes the slow corner's latency up to its gate at the fast corner too, which the sign-off command's help (topic closing, section Every kit) describes; the ECO stage's one-corner sessions repair that hold under the sign-off constraints.
* Commit 5531847: the ECO stage legalizes new and resized cells under temporary placement blockages over the kept trunk wires' met1, grown by 1 um, so that no delay cell lands under a riser's end. A session on run 30's routed database showed that the legalizer honours such blockages: a probe cell set down under riser 0n's top moved one row clear of the wire.
* Commit 59a1734 (run 31b only): no buffer beside the ctl_clk gate; the gate drives its two band buffers, the far band's buffer placed beside the gate, so that the buffer and not the gate drives the 540 um to the north band.

Control branch on the estimate
------------------------------

``scripts/control_branch.tcl`` on each run's tree database (``4_cts.odb``), func mode, ss, placement estimate:

================================== ============== ==============
part                               run 31a, ns    run 31b, ns
================================== ============== ==============
control feed output                2.034          2.034
ctl_clk gate output                2.378          2.449
``ctl_clk_driver``                 2.760          none
north, south band buffer           3.146, 3.184   2.906, 2.834
ctl_clk registers                  3.429-3.521    3.136-3.296
configuration registers            3.215-3.230    3.215-3.230
timestamp registers                3.309-3.328    3.309-3.328
flow balance target                3.327          3.327
================================== ============== ==============

In run 31a the ctl_clk registers were the latest branch of the tree, 0.2 ns past the flow's target, with no delay cell to remove; in run 31b they lie inside the target.

The flow's hold repairs
-----------------------

================================================ ============== ============== ==============
repair                                           run 30         run 31a        run 31b
================================================ ============== ============== ==============
after the tree, func: endpoints, hold buffers    275, 462       183, 108       226, 134
after the tree, second pass                      38, 38         41, 40         15, 14
after global routing: endpoints, hold buffers    189, (a)       62, 52         80, 96
largest global route overflow of the stage       62             47             0
================================================ ============== ============== ==============

(a) Run 30's repair after global routing stopped with 189 endpoints at up to -0.775 ns (``u_regs/axi_rdata[1]``, RSZ-0064) and its log gives no total of hold buffers.

The second pass after the tree is the shift-mode pass, which has no ctl_clk and is not changed.

Run 31a's route
---------------

The stage took 26 minutes and its routes ended with overflows of 1 (report), 47, 44, 44, 7, 7 and 7 tracks (run 30: 4, 62, 59, 59, 5, 5, 5). In the guides every riser now climbs its own channel (riser 2n: x 2,228 to 2,249 um) and ``axi_rdata[30]`` and ``axi_rdata[29]`` run straight up the west end gap. The detailed route ended with no violation after 42 minutes, beside run 31b on the other cores (run 30: 23 minutes), and took 112 antenna violations to a second route.

Tree on the first extraction
----------------------------

``scripts/check_clocks.tcl`` on the routed layout before the ECO stage (``6_final.odb`` and the sign-off's first extraction at ss) read the ctl_clk registers at 3.251 to 3.322 ns, 0.1 to 0.2 ns earlier than the estimate had them, and the core_clk registers and SRAM clock pins at 2.966 to 4.194 ns. The latest pin is the clock of the bank 1 low SRAM behind its macro feed ``core_clk_macro_2s`` (3.323 ns on the estimate), and the branches of columns 2 and 3 lay at 3.35 to 3.55 ns, against 2.97 to 3.16 ns for columns 4 to 7. The trunk's stages on that extraction (output arrival of the pin's rising edge, ss):

=========================== ======================= ======================= ======================
stage                       west, ns                east, ns                net at ss, west / east
=========================== ======================= ======================= ======================
root, centre                0.580, 0.804            0.580, 0.814
half                        1.162                   1.115                   0.220 / 0.122 pF
branch we / ww, ee / ew     1.650, 1.598            1.453, 1.449            0.241, 0.157 / 0.114, 0.117 pF
riser 2s / 4s, 2n / 4n      1.984, 2.053            1.684, 1.774
tap 2sw / 4ne               2.852 (one delay cell)  2.588 (one delay cell)
=========================== ======================= ======================= ======================

The west half is 0.2 ns late by the branch inverters' outputs, because its trunk nets carry twice the east's capacitance for the same 743 um: ``core_clk_half_w_clk`` was routed 178 um down on met4 to run along y 110 um, and ``core_clk_branch_we_clk`` 254 um down to y 61 um, where the east nets stay in the trunk row. Between x 1,503 and 2,246 um the trunk row carries three wide-rule nets, the half net, the branch net and the control feed's stem net on its way to the repeater at x 1,503 um, against two in the east. Global routes of run 31a's tree database, 2 to 3 threads each:

============================================== ============ ========================= =========================
change                                         overflow     branch we, span y (um)    half w, span y (um)
============================================== ============ ========================= =========================
none (met4 0, met3 0.15, as run 31a)           0            69 to 296                 269 to 296
met3 adjustment 0                              0            276 to 296                276 to 296
control repeater 12 rows lower                 0            248 to 296                262 to 289
both                                           0            276 to 296                276 to 296
============================================== ============ ========================= =========================

Either change keeps the west trunk in its row on the first route of the tree database as it is; the stage's own first route comes after its repeaters and differs (record of run 32). Neither is in the flow yet: each changes the layout that run 31a signs off, and was not run past global routing.

ECO stage
---------

The slow session's balance on the first extraction set the window to 3.199 to 3.549 ns and warned (FLW-0946) that a branch it cannot make earlier lies past the 3.40 ns target: tap 2sw, 3.431 to 3.549 ns, whose one delay cell takes its input from the wide-rule riser net, which the balance never edits. Three passes made 58, 1 and 0 changes and left the branches at 3.220 to 3.549 ns, the ctl_clk registers at 3.247 to 3.318 ns on the timer loaded afresh, with no ctl_clk warning. Setup at ss read -0.222 ns before its repair; the repair sized ``op_insert`` up and gave five reorder capture registers (``hole_waiting``, ``event_skip``, ``op_head_target[19:21]``) one clock buffer each, at 3.457 to 3.486 ns, under the latest register at 3.549 ns, and left +0.083 ns on the session's parasitics. The fast session read hold at +0.061 ns in func mode and +0.022 ns in shift mode at ff and changed nothing: without the flow's repair of core_clk to ctl_clk hold, no such path missed at ff. The legalizer kept new cells off 492 trunk met1 boxes.

Clock check after the ECO stage
-------------------------------

``scripts/check_clocks.tcl`` on run 31a's final layout and the extraction that the sign-off command reads (``6_final.odb``, ss_100C_1v60):

=================================== ===================== ===================== ===================== ============
item                                run 27                run 30                run 31a               target
=================================== ===================== ===================== ===================== ============
core_clk insertion, func            3.484 ns              4.479 ns              3.552 ns              3.5 ns
core_clk skew, func                 0.487 ns              0.851 ns              0.493 ns              0.6 ns
ctl_clk insertion, func             5.886 ns (not judged) 4.567 ns              3.319 ns              3.5 ns
core_clk and ctl_clk skew, func     not judged            0.939 ns              0.493 ns              0.6 ns
ctl_clk offset from core_clk        1.965 ns              0.087 ns              -0.233 ns             figure
core_clk insertion, shift           3.812 ns (not judged) 4.567 ns              3.552 ns              3.5 ns
core_clk skew, shift                0.815 ns (not judged) 0.939 ns              0.493 ns              0.6 ns
lane insertion                      1.114, 1.193, 1.086   1.121, 1.193, 0.934   1.121, 1.194, 0.934   1.5 ns
receive capture spread              0.102, 0.160 ns       0.113, 0.119 ns       0.112, 0.118 ns       0.6 ns
utilization                         46.84%                47.00%                46.87%                44 to 48%
=================================== ===================== ===================== ===================== ============

Every clock figure is met but the core_clk insertion, 0.052 ns over in both modes, at ``u_reorder/op_word_read_target[7]`` below tap 2sw, the branch that the balance does not edit. The ctl_clk registers lie inside the core_clk registers' span (3.059 to 3.552 ns), so the union of both clocks equals the core_clk skew. The shift-mode skew, 0.815 ns in release 1.3, is met.

Control branch
--------------

``scripts/control_branch.tcl`` on the same extraction, the same in func and shift mode:

================================== ============== ============== ==============
part                               run 27 func    run 30         run 31a
================================== ============== ============== ==============
control feed output                1.709          1.827          1.831
ctl_clk gate output                4.430 (mux)    3.300          2.174
``ctl_clk_driver`` output          none           none           2.565
band buffer outputs                5.066 (one)    4.187, 4.248   2.969, 2.995
ctl_clk registers                  5.450-5.566    4.496-4.567    3.252-3.319
configuration registers            5.696          3.881-3.900    3.262-3.280
timestamp registers                5.886          4.005-4.027    3.404-3.426
================================== ============== ============== ==============

The gate now takes 0.34 ns and its driver 0.39 ns, against 1.47 ns for the gate alone in run 30. The configuration gate takes one delay cell (``clkbuf_4``) and the timestamp gate one (``clkbuf_16``) at their clock inputs.

Crossings
---------

``scripts/crossing_hold.tcl`` in func mode on the same extraction:

=========================================== ======================= ======================= =======================
item                                        run 27                  run 30                  run 31a
=========================================== ======================= ======================= =======================
ctl_clk data pins fed from core_clk         203                     84                      84
hold cells in their fan-in                  362 (3,804 um2)         524 (5,322.6 um2)       1 (10.0 um2)
core_clk to ctl_clk, worst setup at ss, ff  not kept                +1.997 ns, not kept     +7.627, +10.756 ns
core_clk to ctl_clk, worst hold at ss, ff   not kept                +6.988, +2.588 ns       +0.170, +0.096 ns
ctl_clk to core_clk, worst setup at ss, ff  not kept                +3.548, +9.926 ns       +4.164, +10.057 ns
ctl_clk to core_clk, worst hold at ss, ff   not kept                +1.490, +0.305 ns       +1.383, +0.394 ns
=========================================== ======================= ======================= =======================

The worst core_clk to ctl_clk paths end on reset pins of ctl_clk registers, from the control reset synchroniser (``u_clk_rst/u_control_reset/stage2``); the worst ctl_clk to core_clk hold path runs from the AXI4-Lite write data to the hole timeout (``cfg_hole_timeout[17]``). With the flow's two-corner hold repair kept off these paths, the crossing takes one hold cell, as a path inside core_clk would, and its worst hold slack at ff is +0.096 ns.

Sign-off
--------

The sign-off command on run 31a ended::

    SIGNOFF FAIL fcip (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical; open: rebuilt, faults; not applicable: frozen, levels, record

Each of the five failed groups failed only on a row of ``signoff/pending`` that run 30 had left and under which nothing failed any more ("nothing fails under the pending row ... remove the row"): the AXI4-Lite output slew and the ctl_clk gate's capacitance (electrical), setup at ss (slack), the shorts and spacing markers at the riser ends (routing, LVS, DRC). Every other item of those groups passed. The rebuilt group compared the clone's views, release 1.3's, with run 31a's and stayed open under its row; the views are committed with this record. The faults group stayed open on ``late_control_clock``; its clean run failed the clock check, not on the insertion, as this record first said, but because the command's copy of the project held no sign-off extraction at the path it named (corrected in the record of run 32). The lock group compared the locked limits and passed. The pending list committed with this record drops the rows under which nothing failed, and the rebuilt row.

=================================== ============================== ============================== ==============================
item                                run 27                         run 30                         run 31a
=================================== ============================== ============================== ==============================
setup, func, ss_100C_1v60           +0.122 ns                      -0.032 ns                      +0.104 ns
hold, worst of both modes           +0.019 ns                      +0.022 ns                      +0.022 ns
power, func, tt                     101.97 mW                      103.32 mW                      102.87 mW
cell area                           433,535 um2                    443,010 um2                    435,600 um2
wire length                         3.39 m                         3.47 m                         3.43 m
utilization                         46.84%                         47.00%                         46.87%
verdict                             SIGNOFF PASS                   SIGNOFF FAIL                   SIGNOFF FAIL (stale rows)
=================================== ============================== ============================== ==============================

The flow's own timing against the sign-off's, worst slack by mode and corner (``scripts/flow_timing.tcl`` on the flow's extraction, ``scripts/timing_table.py``):

====== ============== ============ ============ ============ ============
mode   corner         flow setup   sign-off     flow hold    sign-off
====== ============== ============ ============ ============ ============
func   ss_100C_1v60   0.115        0.104        0.106        0.101
func   tt_025C_1v80   0.716        0.717        0.091        0.098
func   ff_n40C_1v95   0.941        0.948        0.063        0.068
shift  ss_100C_1v60   6.794        6.725        0.211        0.211
shift  tt_025C_1v80   10.112       10.146       0.068        0.068
shift  ff_n40C_1v95   11.297       11.395       0.021        0.022
====== ============== ============ ============ ============ ============

``make signoff`` ended with 12 steps passed and 3 failed: the sign-off command as above and the clock check in func and shift mode on the insertion; the lane report, the scan shift test, the four-state reset simulation and the latency test passed. The whole run took 4 hours 41 minutes from the tree to the last check (02:56 to 07:37 UTC), beside run 31b for its first two hours and a half. ``runs/31-excerpts.txt`` holds the sign-off command's group lines, the clock checks, the control branch, the crossings and the timing table; ``runs/31-clock-tree.png`` and ``runs/31-routed.png`` are the tree and the routed layout of run 31a.

Not checked
-----------

Run 31b's layout was not extracted, so its control branch is known on the estimate only. The west trunk changes were judged on first global routes alone; neither was taken through the stage's repairs, the detailed route or an extraction. The flow's exception for hold from core_clk to ctl_clk was not checked against a layout where the ECO stage has such a path to repair, since run 31a had none at either corner.

What follows
------------

The insertion is 0.052 ns over, set by the west trunk. Keeping the west half and branch nets in the trunk row (met3's adjustment at 0, or the control feed's stem net routed in a row of its own) is the next correction, judged first at global route and on the first extraction before a whole run. The views committed with this record are run 31a's, so a clean run of the same commit at 7 threads should compare equal to them.
