Repair trials on the databases of run 15
========================================

Run 16 is a set of trials on the databases of run 15 (commit 2d3d5be): its global-route database, its clock-tree database and its routed database with the sign-off's parasitics. Each trial ran in a scratch folder with the scripts named below, on 4 to 8 threads. They decided the two changes of commit ca395e4 and the fix that the ECO script still needs.

Why the slew misses of run 15 escaped the flow
----------------------------------------------

The worst slew and capacitance miss of run 15 (3.32 ns and 422.6 fF at ss) sits on ``u_regs/net8819``: a ``buf_2`` at (102.6, 729.0) um that drives five control-register gates beside it and one ``nand2`` with an antenna diode 470 um south, across the macro row at its west end. The routed net is 2,039 um long (met1 485, met2 633, met3 827, met4 94 um): it leaves the west end, crosses the macro row in the channel at x = 747 um and comes back. Its capacitance on the three estimates, timed in one session on run 15's global-route database:

=============================== ============
parasitics                      net8819
=============================== ============
placement estimate              0.1 pF
global-route estimate           0.4 pF
sign-off extraction (ss)        0.407 pF
=============================== ============

The global-route estimate sees the detour; the placement estimate does not. The flow's last repair, after the antenna diodes, ran on placement parasitics, because on global-route parasitics it had stopped with ``[ERROR EST-0104] inconsistent parasitics state`` (runs 11 and 15).

Trials
------

=== ============================================================== ===========================================================================================================
no  trial                                                          result
=== ============================================================== ===========================================================================================================
1   repair in a fresh session between global and detailed routing,  the timer accepted the global routes read from the database; at ss, func: 51 slew and 23 capacitance
    one corner a session, sign-off's constraints, on the global    misses repaired, setup -0.512 to +0.181 ns with a 0.25 ns margin; the incremental route then stopped::
    routes read from the database (global-route database of
    run 15)                                                            [ERROR GRT-0183] Net net251: heap underflow during 3D maze routing.

2   as 1, with a full global route at the start of each session    both sessions ran; the full route drops the jumpers of the antenna repair, so the fast session found 390
                                                                   nets over their antenna ratio and added 998 diodes (3,127 in all); after them 14 pins read over 1.5 ns at
                                                                   ss on global-route parasitics (worst 1.80 ns); a further full route of that database stopped with
                                                                   ``[ERROR GRT-0116] Global routing finished with congestion``. Not taken.
3   in the global-route stage's hook: a placement estimate, then   the repair ran: 26 slew and 20 capacitance misses, 16 cells resized and 15 buffers; no antenna violation
    the global-route estimate, then the repair after the diodes    after the route; no slew or capacitance miss on global-route parasitics at ss in a one-corner session.
    (global-route stage rerun from run 15's clock-tree database)   Taken.
4   as 3, and a setup repair in the same session under the func    the stage's two-corner session read the transmit outputs at -0.673 ns and 178 endpoints under the margin;
    constraints as sign-off reads them, 0.25 ns margin             in a one-corner session the worst reorder path read -0.01 ns, where trial 3 left +0.07 ns. Not taken.
5   setup repair after the clock tree in a session of its own,     on placement parasitics the worst reorder path went from +0.10 to +0.44 ns and the worst core_clk path
    ss only, func constraints as sign-off reads them, 0.3 ns       from +0.05 to +0.34 ns (``csb1`` of a reorder bank); 8 cells resized, 2 buffers added, 1 removed. Taken.
    margin (clock-tree database of run 15)
6   ``flow/eco.tcl`` on run 15's routed database with sign-off's   slow session: setup -0.211 to -0.013 ns on the session's parasitics, 40 cells new, moved or resized;
    parasitics, nets whose met1 wire crosses a changed cell        the 107 nets whose wires cross them routed again with the others; the detailed route stopped falling at
    released as well                                               2,099 violations (1,409 shorts, 689 metal spacing, 1 cut short) and stayed there to the 64th iteration
7   as 6, and each net that a violation names loses its wire and   each of three rounds ended at 2,099 violations, naming 674 nets each time
    is routed again
8   as 6, and every signal net loses its wire before the route     the route of all 49,936 nets from their global routes ended with no violation; two antenna rounds added 167
    (6 threads)                                                    and 19 diodes and their routes ended with no violation and no antenna violation; 51 minutes in all. After
                                                                   the finish, sign-off's parasitics, slack and electrical groups on this layout: no slew or capacitance miss
                                                                   (run 15: 72 and 6 pins at ss), setup -0.048 ns on 4 endpoints (run 15: -0.211 ns on 9), hold +0.054 ns.
                                                                   Taken into the ECO stage.
=== ============================================================== ===========================================================================================================

Trial 4 confirms what the one-corner sessions of run 15 showed: with both corners loaded and the flow's constraints, the worst reorder path reads -1.93 ns where sign-off reads -0.21 ns, and that session's repair spends its moves on paths that sign-off meets. The setup repair therefore runs before global routing, in a session with one corner and sign-off's func view (``flow/timing_repair.tcl``), on placement parasitics with a margin for the 0.31 ns by which run 15's worst reorder path fell from placement (+0.10 ns) to sign-off (-0.21 ns).

Trial 6 repeats the failure of run 10. The first violations listed are between a net that the script released and one that kept its wire, but releasing every net that a violation names did not change the count (trial 7), so the cause is not only the kept wires; it was not found. Routing every net again (trial 8) costs a whole detailed route, but it converged as the flow's own route does, and the ECO stage (``make -C flow eco``, run by ``make signoff`` after the first extraction) now does that whenever an edit changed a cell. The timing sessions of trials 6 to 8 also repaired shift-mode hold within the 0.05 ns margin at ff on 23 buffers; the stage now repairs a mode only where it misses.

Not checked
-----------

Apart from the sign-off groups named in trial 8, the trials' figures are estimates from the trial sessions, not sign-off figures; run 17 takes changes 3 and 5 through the whole flow and sign-off, and run 18 the ECO stage. Trials 1 and 2 were not run through detailed routing. Trial 8's layout went through the finish and the sign-off groups parasitics, slack and electrical only (``signoff run --only``); DRC, LVS and the rest were not run on it. Its timing sessions were those of the script before it gated the repair on a miss.
