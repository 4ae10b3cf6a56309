Clock balance on extraction: trials
===================================

Run 25 is a set of trials of the ECO stage's new clock balance and of its route, on the input of run 24's ECO stage: the flow's routed database (``5_route_before_eco.odb``) and the SPEF files at ss and ff that run 24's ECO stage had left in its work folder. Those files lack the about 380 nets that run 24's ECO sessions rewired, so in these trials those nets kept their global-route estimate in place of the sign-off's extraction. The clock branches are not among them, but the setup figures are: the slow session read -0.056 ns before its repair here, against -0.408 ns on a fresh extraction of the same layout (run 26), and the setup margins compared below were judged on this mixed view. The sessions ran at 4 threads (slow and fast steps) and 4 or 8 threads (route), from uncommitted versions of ``flow/eco.tcl`` and ``flow/eco_clock.tcl``. Their results were finished, extracted by the sign-off command (``--only parasitics,slack,clocks``) and judged by ``scripts/check_clocks.tcl`` in a scratch copy of run 24's folder. One flow trial (below) ran from run 24's placement at 7 threads.

Measurement
-----------

On run 24's pre-ECO extraction the branches' register ranges spread from 2.950 ns (macro feed 6n, the divider feed, tap 4ne) to 3.682 ns (macro feed 2s, the bank 1 low clock pin), which reproduces the clock check's 3.711 ns and 0.766 ns of the final layout within 0.03 ns. The step measures with core_clk alone and the constraints' derates. With the func constraints loaded, the timer crashed in ``Genclks::copyGenClkSrcPaths`` after the first netlist edit, so the divided clock is left out of the balance session.

Balance trials
--------------

========================================= =============================== ====================================================
version                                   core_clk branches after         what happened
========================================= =============================== ====================================================
window 3.40 ns, span 0.45 ns, edits tried 2.992 to 3.399 ns               converged in one pass; setup after the slow session
on the timer                                                              +0.024 ns on ``op_insert`` to ``hole_waiting``,
                                                                          launched at 3.40 ns and captured at 3.00 ns
span 0.25 ns                              3.182 to 3.508 ns               branches a cell step wide alternated; a trial that
                                                                          rewired an extracted net and put it back read
                                                                          0.07 ns late, so edits are no longer tried so
one edit a pass from measured delays,     3.079 to 3.599 ns               the estimate of rewired long clock nets (trunk,
span 0.25 ns                                                              ctl_clk buffer net) ran 0.1 to 0.3 ns slow
rewired clock nets keep their extraction, 3.062 to 3.457 ns               tap 3ne removed and added its cell in turn
span 0.35 ns
no inverse of the last edit               3.010 to 3.379 ns               converged; setup +0.103 ns after the slow session
divider feed taken out of the window      (divider 2.951 to 1.607 ns)     setup -0.323 ns before the repair, +0.028 ns after;
                                                                          not kept
trunk cells kept (final)                  3.139 to 3.463 ns               taps 3ne and 2sw keep their only cell on the riser;
                                                                          setup +0.066 ns after the slow session with a
                                                                          margin of 0.1 ns, +0.193 ns with 0.2 ns
========================================= =============================== ====================================================

Each later version kept the fixes of the ones above it. After edits and the resize trials of a pass the estimator holds nets invalid, and the repair that follows stopped with EST-0104 until a placement estimate cleared them.

ECO route trials
----------------

The trunk's wide-rule wires draw spacing markers when the router reads them back in a new session. On run 24's routed layout, with 21 nets released, the router reported 1,157 markers after its first iteration, 907 of them at met3 jogs between two tracks 0.68 um apart, and 200 at met1 pin stubs. ``io::Parser::updateNetRouting`` in the router skips the wire's rule, so every path takes the layer's default width (0.3 um on met3) and no stub is taken as tapered, and the checker applies the rule's 0.6 um spacing to non-fixed shapes. With each trunk wire marked fixed and patches of its true outline laid over its wide segments (``keep_trunk``), the same route went 13, 4, 2, 0 violations in four iterations, and the DEF routing of all 19 trunk nets was unchanged byte for byte. Fixed wires without the patches also cleared the markers, but left the router taking the trunk as 0.3 um wide.

With the balance of the fifth version above:

============================= ================================ ================================
item                          released nets only               every signal net again
============================= ================================ ================================
nets routed                   117                              49,374
route                         0 violations after 7 iterations, 0 violations, antenna rounds
                              no antenna miss, 10 min at 4     clean, 23 min at 8 threads
                              threads
setup, func, ss (sign-off)    -0.313 ns                        -0.336 ns
hold, worst (sign-off)        -0.014 ns (func and shift, ff)   met
core_clk insertion, skew      3.963 ns, 0.972 ns               3.933 ns, 0.944 ns
riser 2n net                  0.403 pF                         0.400 pF
============================= ================================ ================================

In both, the balance had taken out or replaced the delay cell between two riser nets and their taps (3ne and 2sw), which gave those trunk nets new pins and routes of their own. The riser 2n net took 0.40 pF against 0.110 pF as the flow routed it, its tap's delay cell took 0.78 ns, and the registers of tap 3nw (``u_reorder/u_bank1_hi/rd_data``) came at 3.93 ns. The worst setup path, from ``op_insert`` to ``hole_waiting`` beside riser 2s, read +0.216 ns in the ECO session and -0.336 ns at sign-off: its launch clock came 0.065 ns later and each of its nets near the channel took 7 to 15% more capacitance. The balance therefore keeps every delay cell whose input is a trunk net, and the route step routes every signal net again, as before, with the trunk held by ``keep_trunk``.

Centre-column gate feeds
------------------------

The flow trial rebuilt the tree from run 24's placement with the gate feeds of columns 3 and 4 on the halfway inverters' outputs (a ``clkinv_16`` beside the driver) in place of a ``clkbuf_16`` on the riser input, so that the egress queue gates, the latest branch without delay cells (3.37 to 3.38 ns), could take delay cells. The flow's balance then gave each of the 16 queue gates five delay cells, and did not converge in its 20 rounds. On the sign-off's extraction of the routed flow layout, the west halfway output came 0.062 ns later (1.238 ns against 1.176 ns) and the first branch inputs 0.053 ns later, and the reorder table gates 6 and 7, left without delay cells, lay at 3.36 to 3.37 ns. The latest branch that the balance could not make earlier moved by 0.01 ns, so the change was not committed. The clock check on that layout before its ECO stage read 3.777 ns and 0.838 ns.

Not checked
-----------

The trials ran the sign-off command's parasitics, slack and clocks groups only, and no DRC or LVS. The balance's final version was judged on its slow session here; its route and sign-off are run 26.
