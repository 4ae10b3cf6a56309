ECO on the routed database of run 08
====================================

Run 10 took the routed database of run 08 (commit 904748c, ``5_route.odb``) through ``flow/eco.tcl`` to mend the misses that sign-off found there: slew over 1.5 ns on 631 pins and capacitance on 41 at ss_100C_1v60, setup at -0.069 ns into ``csb1`` of REO3, removal at tt_025C_1v80 and hold in shift mode on the AXI4-Lite inputs. The edits were placed and globally routed, but detailed routing ended with 3,425 violations, so the run produced no layout for the finish and GDS steps.

Method
------

The script runs three sessions. The first times both modes at the slow corner, the second at the fast corner, and the third routes. Each timing session loads one corner only, because with both corners loaded the divided ctl_clk takes the slow corner's latency at the fast corner too: on the run 08 layout such a session read func-mode hold at ff_n40C_1v95 as -4.07 ns on 203 endpoints and setup at ss_100C_1v60 as -0.565 ns, where one corner at a time reads +0.004 ns and -0.069 ns. Each session reads sign-off's parasitics of run 08 and keeps the global-route estimate for every net that an earlier edit rewired. It reads a mode's constraints as sign-off does, with parasitics read before the port budgets and again after, so that both modes can be timed in one session.

Unchanged cells are locked during legalization, and every net with a new, moved or resized cell, or with a changed pin, is routed again. The figures below were measured with one corner per session. Before the ECO the measurement reproduced sign-off's figures of run 08 exactly. After it, the layout was extracted with the kit's OpenRCX rules and sign-off's via resistances, which gave sign-off's slow-corner parasitics of run 08 unchanged apart from the divider line.

Edits
-----

================ ===================================================================================
session          edits
================ ===================================================================================
slow, func       ``repair_design``: 143 slew and 37 capacitance violations, 84 cells resized, 96 buffers in 128 nets; ``repair_timing -setup``: 6 cells resized, estimated WNS -0.069 to +0.028 ns; one hold buffer on a reset pin
slow, shift      39 hold buffers, estimated hold -0.783 to +0.135 ns
fast, func       none, estimated hold +0.079 ns
fast, shift      27 hold buffers, estimated hold -0.032 to +0.051 ns
================ ===================================================================================

Failures and fixes
------------------

The incremental global route of the fast session stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With ``-allow_congestion`` it finished with 1,316 overflows, most of them on met1 and met3. The slow session had ended without overflow.

The detailed router stopped in its first iteration on a reset pin of two untouched nets::

    [ERROR DRT-1231] Pin u_regs/g_counter\[0\].count\[15\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_decap/u_hunter/frame_active$_DFFE_PN0P_/RESET_B does not have access point

The script now removes the wires of such nets and starts the route again in the same session, and the second attempt ran to the end. DRT-1010 did not occur in this run. The routed wires of run 08 hold no path with a turn, and the nets that the edits rewired had lost their wires before routing.

The violations then stopped falling::

    [INFO DRT-0199]   Number of violations = 8673.
    [INFO DRT-0199]   Number of violations = 4619.
    [INFO DRT-0199]   Number of violations = 3553.
    [INFO DRT-0199]   Number of violations = 3425.

The last count stayed the same from the 5th iteration to the 64th, each of which took under a second. The report lists 3,029 shorts, 393 metal spacing, 2 cut short and 1 cut spacing violations, 1,468 of them on met1, and 2,730 of them between x = 1,000 and 2,500 um around the reorder buffer, where most of the new buffers sit. The supplies and the new buffer nets are the nets most often named. The cause was not found. The overflowed global route is one candidate, and a router that leaves the markers of nets with kept wiring alone is another. The script now fails on a violation count above zero (FLW-931) and keeps that layout under another name.

Figures
-------

Figures are from one-corner sessions on sign-off's parasitics of run 08 (before) and on those extracted from the routed ECO layout with its violations (after). Misses are endpoints below zero. Hold includes removal.

============================== ====================== ======================
view                           run 08                 run 10
============================== ====================== ======================
func ss_100C_1v60 setup        -0.069 ns (2)          -0.049 ns (3)
func ss_100C_1v60 hold         +0.058 ns              +0.266 ns
func tt_025C_1v80 hold         -0.006 ns (2)          +0.023 ns
func ff_n40C_1v95 setup        +1.009 ns              +1.009 ns
func ff_n40C_1v95 hold         +0.004 ns              +0.029 ns
shift ss_100C_1v60 setup       +6.899 ns              +6.899 ns
shift ss_100C_1v60 hold        -0.783 ns (62)         +0.266 ns
shift tt_025C_1v80 hold        -0.469 ns (81)         +0.023 ns
shift ff_n40C_1v95 hold        -0.337 ns (59)         +0.029 ns
slew misses, ss_100C_1v60      631                    0
capacitance misses, ss         41                     0
detailed route violations      0                      3,425
============================== ====================== ======================

Setup at the slow corner still misses. The SRAM path from ``u_reorder/delivery_pointer[7]`` to ``csb1`` of REO3 reads -0.049 ns after extraction, where the session had estimated +0.028 ns. The bounded reset input from ``core_rst_n`` to ``u_clk_rst/u_core_reset/stage1`` went from +0.101 to -0.043 ns.

The timing sessions took 4.1 and 2.8 minutes (the failed fast session about 4), and the route session 28.7 minutes, all on 4 threads.

Not checked
-----------

The figures after the ECO come from a layout with shorts, so they show the effect of the edits and are not sign-off figures. The finish and GDS steps, sign-off itself, the tt_025C_1v80 capacitance of the SRAM output, the clock checks and the project's own checks were not run on the ECO layout. Antenna checks found no violation after the route, but on wiring with shorts. Shift-mode setup was timed only at the slow and fast corners.

Later
-----

The ECO script became the ECO stage of ``make signoff`` (``make eco``) after run 16's trials. Its route step removes every signal net's wire and routes the whole layout from the global routes, which converged where routing round the kept wires had stopped at 3,425 violations here and at 2,099 in run 16. The incremental global route still ends with overflow on a dense edit (140 in run 18's fast session, with ``-allow_congestion``), and the detailed route resolved it, with no violation, in runs 16 and 18. DRT-1010 did not occur in those runs; the route step keeps the retry for it.
