Make signoff of release 1.4
===========================

Run 33 is ``make signoff`` from a clean clone of commit 5b502a7 in the work folder, beside the locked limits, with a build folder that started empty, at 7 threads (``FLOW_CORES=7``, CPUs 8 to 14) and ``SIGNOFF_ARGS=--record``. The clone was not moved during the run. It started at 13:51 UTC and ended at 16:20 UTC, 2 h 28 min in all: the flow 68 minutes (synthesis to placement 13, the tree and global route 17, detailed route 35), the first netlist and extraction 3, the ECO stage 34, the finish, netlist and extraction after it 6, the views 9, the sign-off command 25 and the project's checks 3. Until the views step had passed, only short timing and database sessions ran beside it, on CPUs 0 to 3; then ``signoff run signoff/fcip.toml --release --out build/signoff/release`` was started on the same build at 15:52 on CPUs 0 to 6, beside the sign-off command of ``make signoff``, and ended at 16:19, and the reports below (``scripts/control_branch.tcl``, ``scripts/crossing_hold.tcl``, ``scripts/clock_tree.tcl``, the pictures and ``scripts/flow_timing.tcl``) ran on CPU 7 from the extraction in ``build/signoff/extraction``. Excerpts of the logs are in ``33-excerpts.txt``.

Why
---

Run 32b met the core_clk targets in both modes, but its stages to placement came from run 31a's build and it was restarted once at its detailed route, so it was no release run (record of run 32). Run 33 is the same flow from nothing.

Databases
---------

Every flow database up to the detailed route equals run 32b's byte for byte: synthesis, floorplan, each placement step, the tree (``4_1_cts.odb``, ``4_cts.odb``), the global route guides (``route.guide``), the detailed route (``5_2_route.odb``) and the filled route (``5_route.odb``, against run 32b's copy from before its ECO stage). Only ``5_1_grt.odb`` differs, by 20 bytes (one table of the file holds 1,217 entries against run 32b's 1,218). Its instance, net, diode, blockage and non-default-rule counts are equal, and the detailed route read from it is the same, so the difference does not reach the layout; its cause was not traced. Every global route of the stage ended with no overflow, and the detailed route ended with no violation after two antenna repairs, as in run 32b.

ECO stage
---------

The ECO stage printed the same lines as run 32b's, file paths aside, in its slow, fast and route sessions, wrote the same balance report and the same lists of changed cells, and its routed database and the final ``6_final.odb`` after the finish are run 32b's byte for byte. The balance set the window to 3.050 to 3.400 ns and made 17, 1 and 0 edits in three passes. Setup at ss read -0.191 ns before the repair, which gave four reorder capture registers one ``clkbuf_1`` each and left +0.086 ns on the session's parasitics::

    eco: u_reorder/hole_waiting$_DFF_PN0_ takes its clock through 1 more buffers, arrival 3.386 ns (latest 3.379 ns), setup 0.358 ns
    eco: u_reorder/event_skip$_DFF_PN0_ takes its clock through 1 more buffers, arrival 3.380 ns (latest 3.379 ns), setup 0.383 ns
    eco: u_reorder/op_head_target[21]$_DFF_P_ takes its clock through 1 more buffers, arrival 3.341 ns (latest 3.379 ns), setup 0.383 ns
    eco: u_reorder/op_head_target[20]$_DFF_P_ takes its clock through 1 more buffers, arrival 3.338 ns (latest 3.379 ns), setup 0.423 ns
    eco: func ss_100C_1v60 setup 0.086 ns, hold 0.037 ns

The fast session changed nothing, and the ECO route ended with no violation. The views that ``make views`` built from the final layout and the extraction after the stage equal the committed ones (run 32b's) byte for byte, all eight files.

Sign-off
--------

Both runs of the sign-off command passed. Within ``make signoff``::

    SIGNOFF PASS fcip: 31 passed; not applicable: frozen, levels, record

and with ``--release`` on the same build::

    SIGNOFF PASS fcip: 32 passed; not applicable: frozen, levels

The lock group compared the locked limits and passed in both. The rebuilt group found the views just built equal to the committed ones, and the faults group passed with every planted fault, ``late_control_clock`` among them (first whole run since it reads the flow's extraction), and with the fault planted only at a release. The release run's record group found its figures within 2% of ``runs/signoff.csv``, and the full run's ``--record`` rewrote that file unchanged, since every figure equals run 32b's. ``make signoff`` ended with 15 steps passed and none failed.

=================================== ============================== ==============================
item                                run 27 (release 1.3)           run 33 (release 1.4)
=================================== ============================== ==============================
setup, func, ss_100C_1v60           +0.122 ns                      +0.121 ns
hold, worst of both modes           +0.019 ns                      +0.019 ns
power, func, tt                     101.97 mW                      102.08 mW
cell area                           433,535 um2                    433,464 um2
wire length                         3.39 m                         3.31 m
synthesized cells                   44,375                         43,762
utilization                         46.84%                         46.84%
verdict                             SIGNOFF PASS                   SIGNOFF PASS
verdict with --release              SIGNOFF PASS                   SIGNOFF PASS
=================================== ============================== ==============================

The flow's own timing against the sign-off's, worst slack by mode and corner, equals run 32b's table (record of run 32) to the last digit.

Clock check
-----------

``scripts/check_clocks.tcl`` on the final layout and the sign-off's extraction at ss_100C_1v60 gave the same judgements as in run 32b, now without the STA-0101 and STA-0361 warnings:

=================================== ===================== ===================== ============
item                                run 27 (release 1.3)  run 33 (release 1.4)  target
=================================== ===================== ===================== ============
core_clk insertion, func            3.484 ns              3.412 ns              3.5 ns
core_clk skew, func                 0.487 ns              0.398 ns              0.6 ns
core_clk insertion, shift           3.812 ns (not judged) 3.412 ns              3.5 ns
core_clk skew, shift                0.815 ns (not judged) 0.398 ns              0.6 ns
ctl_clk registers, func             5.449 to 5.886 ns     3.259 to 3.310 ns     3.5 ns
core_clk and ctl_clk skew, func     not judged            0.398 ns              0.6 ns
ctl_clk offset from core_clk        1.965 ns              -0.101 ns             figure
hold cells, core_clk to ctl_clk     362 (3,804 um2)       1 (10.0 um2)          figure
lane insertion                      1.114, 1.193, 1.086   1.118, 1.197, 0.924   1.5 ns
receive capture spread              0.102, 0.160 ns       0.108, 0.108 ns       0.6 ns
utilization                         46.84%                46.84%                44 to 48%
=================================== ===================== ===================== ============

The control branch (``scripts/control_branch.tcl``, the same in both modes) and the crossings (``scripts/crossing_hold.tcl``) equal run 32b's: feed 1.821 ns, gate output 2.162 ns, ctl_clk registers 3.259 to 3.310 ns, configuration registers 3.211 to 3.232 ns, timestamp registers 3.186 to 3.205 ns; worst core_clk to ctl_clk hold +0.048 ns at ss, +0.045 ns at tt and +0.049 ns at ff, worst ctl_clk to core_clk hold +1.425 ns at ss and +0.407 ns at ff. The clock tree and routed pictures equal ``32-clock-tree.png`` and ``32-routed.png`` byte for byte and are not committed again.

The reorder path
----------------

The worst setup path into ``u_reorder/hole_waiting`` at ss in func mode on run 33's final layout and the sign-off's extraction (``report_checks`` in a session of that corner alone) starts at a table slot register, not at ``op_insert``, and keeps +0.337 ns with the later capture clock that the ECO stage gave ``hole_waiting``. Without that clock buffer the ECO session read the worst reorder endpoints at -0.191 ns. The launch register and the 36 cells after it fall into four parts:

=========================================== ======= ============= ===============
part                                        cells   delay, ns     x, um
=========================================== ======= ============= ===============
launch, ``slot_seq[1][13]`` clock to output 1       1.507         1,818
table entry and match logic                 22      6.547         1,820 to 2,234
to the hole logic                           4       1.306         2,239 to 1,645
hole logic                                  10      2.498         1,401 to 1,339
=========================================== ======= ============= ===============

The capture register lies at x 1,047 um, 290 um west of the hole logic's last cell (a ``nor2_8`` with seven loads). Most of the delay is the table's logic depth, and 1.3 to 1.7 ns is distance: a ``nand2_8``, a ``buf_8`` and a ``buf_12`` carry the table's result 840 um west, and the last net reaches 290 um further. A placement that put the hole logic and ``hole_waiting`` beside the table could take part of that distance, and an RTL change could take the table's depth, but neither was tried in this run: it is the release build of 5b502a7, and the reorder change of runs 28 and 29 stays taken back. The core_clk insertion margin of the release is 0.088 ns (3.412 ns at ``hole_waiting``), and the setup margin +0.121 ns at an FC transmit output.

Not run or not checked
----------------------

* The release run shared the machine with the full run's sign-off command, and the check of its record group read ``runs/signoff.csv`` while the full run could rewrite it; the file's content did not change.
* The 20 bytes by which ``5_1_grt.odb`` differs were not traced.
* No change was tried on the reorder path (above), the west trunk's hold on its row, or the exception of ``flow/flow_hold.tcl``, which still has no layout with a core_clk to ctl_clk hold miss to repair.
