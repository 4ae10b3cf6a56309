The ECO stage on run 17's layout
================================

Run 18 is ``make signoff`` of commit 98baa41 (8 threads, ``SIGNOFF_ARGS=--record``) in the folder of run 17, a clean checkout of ca395e4 taken through the flow. The flow stages' inputs had not changed, so their content stamps kept run 17's databases, and the run went on from there: extraction, the new ECO stage (``make -C flow eco``) on run 17's routed layout, the finish, netlist and extraction again, the views, the sign-off command and the project's checks. It is not a run from a clean checkout.

Three earlier starts stopped and are part of the record. The first (commit d4f3473) repaired shift-mode hold at ff on the capture data of both FC receive lanes, which the flow's own shift pass leaves out; it was stopped, and 8aab08f leaves those paths out of the ECO's pass too. Stopping it by process name left its shell and its ECO route running, and they ran for about two minutes beside a second start in the same folder until both were stopped; nothing of either was kept. The third (8aab08f again, from the start) routed the layout again, then stopped in the placement check on two cells inside a tie cell's padding (``[WARNING DPL-0011] Padding check failed (2)``), because the timing sessions had legalized their cells without the padding; the failed route did not stop make, whose recipe reported the layout as replaced while the copy failed (``cp: cannot stat ... route.odb``), so the finish step found nothing to do. 98baa41 reads the padding in the timing sessions, reports a cell still inside it by name and leaves it to DRC, and stops make on a failed route.

ECO stage
---------

=========== =========================================================================================================
session     edits (on the sign-off's extraction of run 17, the nets that an edit rewired on their global routes)
=========== =========================================================================================================
slow, func  15 slew misses: 8 cells resized, 8 buffers in 9 nets; setup -0.408 ns on 22 endpoints: 19 cells resized, 6 buffers added, 1 removed, pins swapped on 4; setup then +0.114 ns on the session's parasitics
slow, shift no miss (hold +0.057 ns)
fast, func  no miss (hold +0.030 ns)
fast, shift hold -0.016 ns on 3 endpoints, the receive capture paths left out: 12 cells, hold +0.050 ns on the AXI4-Lite inputs
route       50,086 signal nets routed again from their global routes: no violation; 34, 8 and 2 nets over their antenna ratio took 212, 27 and 6 diodes, each round routed again to no violation; one net left over its ratio; one cloned gate of the reorder table inside a tie cell's padding (``FLW-0932``)
time        28 minutes
=========== =========================================================================================================

Before the stage, on run 17's layout, the setup repair of the slow session was tried twice: with pin swaps, cloning and buffer removal left out and the default passes it reached +0.068 ns on the session's parasitics, with every move and 50 passes +0.114 ns; the stage uses the second.

A one-corner session at tt_025C_1v80 on the edits of the first start, with the tt extraction, read shift hold at +0.032 ns where run 17's sign-off had read -0.064 ns, so the stage keeps to the ss and ff sessions.

Sign-off
--------

The command passed 25 groups and ended in SIGNOFF FAIL::

    SIGNOFF FAIL fcip (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, rebuilt; not applicable: lock, frozen, levels, record

Slack and electrical failed only because their rows in ``signoff/pending`` had nothing left under them; every slack and every slew and capacitance item passed. Rebuilt failed because the committed views are those of release 1.0 (run 15).

=================================== ============================== ==============================
item                                run 17                         run 18
=================================== ============================== ==============================
setup, func, ss_100C_1v60           -0.408 ns, 12 endpoints        +0.054 ns
hold, worst of both modes           -0.064 ns (shift, tt)          +0.019 ns (shift, ff and tt)
slew over 1.5 ns, ss                24 pins                        0
capacitance                         1 pin at ss                    0
clock-pin slew at tt (150 ps)       met                            159.35 ps on 13 pins
antenna                             no violation                   1 net (clock leaf, met3 442.87 against 400)
DRC, LVS                            passed                         passed
core_clk insertion, skew            3.682, 0.732 ns                3.665, 0.719 ns
lane capture spread                 0.104, 0.164 ns                0.105, 0.165 ns
utilization                         46.82%                         46.84%
power                               101.69 mW                      101.66 mW
=================================== ============================== ==============================

The stage closed setup, hold, slew and capacitance, but its route of every net also routed the clock nets again: one leaf net now breaks the met3 antenna rule, which the antenna repair does not fix on clock nets, and 13 register clock pins below another leaf miss the 150 ps slew limit at tt by 9 ps. Both were met on run 17's flow route. The fix is to keep the clock nets' wires through the ECO route, since the stage changes no clock cell. Two trials of a diode by hand on the leaf net, in a session that read the routed layout back (an ``antenna`` step of the script, not committed), placed the diode and routed the net again, but the route then read 479 metal spacing violations on ``core_clk_ctl_repeater_clk``, a net with the wide, double-spaced rule, whose wire it had kept; in the second trial that net and the 31 others that the violations named were routed again, and the count came back to 479. A route that keeps the clock wires therefore needs that rule's reading after a database is read back checked first; it was not.

The flow's own timing, one corner a session on the flow's extraction (``scripts/flow_timing.tcl``), against the sign-off command's (``scripts/timing_table.py``), in ns:

====== ============= ========= ========== ========= ==========
mode   corner        flow      sign-off   flow      sign-off
                     setup     setup      hold      hold
====== ============= ========= ========== ========= ==========
func   ss_100C_1v60  0.263     0.054      0.221     0.230
func   tt_025C_1v80  0.814     0.811      0.016     0.026
func   ff_n40C_1v95  1.009     1.011      0.027     0.051
shift  ss_100C_1v60  7.051     6.969      0.190     0.205
shift  tt_025C_1v80  10.245    10.256     0.025     0.019
shift  ff_n40C_1v95  11.383    11.458     -0.003    0.019
====== ============= ========= ========== ========= ==========

Interface slack at the pins, func mode (``scripts/interface_table.py``), in ns:

====================== ========== ========== ========== ==========
interface              setup ss   hold ss    setup ff   hold ff
====================== ========== ========== ========== ==========
FC receive lane 0      1.948      1.705      2.033      2.135
FC receive lane 1      1.950      1.627      2.034      2.106
FC transmit lane 0     0.358      2.489      1.036      2.057
FC transmit lane 1     0.245      2.500      1.011      2.054
TCP inputs             0.793      0.489      5.001      0.072
TCP outputs            4.893      0.755      6.267      0.233
AXI4-Lite inputs       1.059      1.218      8.593      0.331
AXI4-Lite outputs      9.730      0.947      11.616     0.283
====================== ========== ========== ========== ==========

The project's own checks: ``scripts/check_clocks.tcl`` failed on core_clk insertion (3.665 ns) and skew (0.719 ns) and passed lane insertion (1.136, 1.200, 1.088 ns), capture spread and utilization; the lane report, scan shift, four-state reset and latency passed. ``make signoff`` took 71 minutes from the flow step, which found nothing to do, to the last check, the ECO stage 28 of them.

After the run, ``signoff/pending`` was rewritten for run 18: the slack and electrical rows came out, rows for the antenna net, the clock-pin slew at tt and the views came in, and the groups parasitics, antenna, clocks, slack, electrical and rebuilt ran again on the same layout (``--only``). Excerpts are in ``runs/18-excerpts.txt``.
