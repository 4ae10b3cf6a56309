Reorder change in global routing
================================

Run 29 was ``make signoff`` of the ctl_clk gate with the reorder change of commit 20c4066, at 8 threads on CPUs 0 to 7, beside run 30, the same without the reorder change. It was started four times from one clone, each start after the first reusing the stages up to the tree, whose inputs had not changed. None reached the detailed route, and the reorder change was taken back in favour of run 30.

Starts
------

=========== ========== ============================================================================================
start       commit     end
=========== ========== ============================================================================================
1           1ed0ddf    stopped by hand after 15 minutes in the incremental route after the repair, where run 30's
                       first start had stopped with GRT-0116 on a smaller overflow
2           890c8a5    stopped by hand after the repair, since the route after it left 235, over the bound of 200
3           ae66b51    stopped by hand, to take the antenna change of b152ef0
4           4338174    stopped by hand after 56 minutes in global routing, in the first antenna repair
=========== ========== ============================================================================================

The first start showed that global_route sets its congestion flag afresh at every call, so that the stock script's incremental routes after the repairs stop on any overflow, whatever ``GLOBAL_ROUTE_ARGS`` allow. Commit 890c8a5 wraps the command in the stage so that every route may end with overflow, and keeps each route's figure. Commit 4338174 is b152ef0 with the bound raised to 300 tracks, because the ECO stage's incremental route of run 27 had left 239, which its detailed route had taken to no violation.

Global route
------------

The fourth start against run 30 on the same stages:

=============================================== ======================== ========================
item                                            run 29 (reorder change)  run 30 (without)
=============================================== ======================== ========================
first route, overflow (report, table)           112, 215                 4, 61
first route, wirelength                         4,475,229 um             4,440,591 um
after the repair, overflow (table)              235                      62
repair_timing at the end, worst setup           -0.642 ns                -0.682 ns
endpoints with hold violations after setup      497                      189
after the timing repair, overflow (table)       243                      59
first antenna repair                            617 jumpers, 1,927       584 jumpers, 2,116
                                                diodes, still running    diodes, then 603 more
                                                after 10 minutes
time in the stage                               over 56 minutes          27 minutes
=============================================== ======================== ========================

The worst setup paths that the stage leaves are transmit lane and AXI4-Lite port paths on the stage's own two-corner estimate, which the ECO stage times again at sign-off's corners. With the reorder change the overflow stays near the 109 cells of run 28 (commit cd72da5), the route after the repair sits 35 tracks under the raised bound, and the hold repair meets two and a half times the endpoints. The change takes 1.46 ns off ``op_insert`` to ``hole_waiting`` in the synthesized netlist, but its placement crowds tap 3ne and the egress queue gates (run 28), and it did not route in the time left for the release. It was taken back by commit f3c4a77, so that ``op_insert`` to ``hole_waiting`` stays as in run 27, closed by the ECO stage's repair and its capture clock moves.

Not run
-------

The detailed route, the ECO stage, the sign-off command and the project's checks did not run on the reorder change. Whether it routes at all with the overflow it leaves is open.
