ECO trial: clock balance on extraction with the trunk kept
==========================================================

Run 26 is two trials of the ECO stage in a scratch clone with run 24's flow databases, which a clean run of the same flow inputs reproduces: the post-flow steps of ``tests/signoff.sh`` (finish, netlist, extraction, ECO stage, finish, netlist and extraction again, ``make views``), the sign-off command's groups parasitics, slack, clocks, electrical and rebuilt (``--only``), and ``scripts/check_clocks.tcl``, all at 8 threads. The first trial ran commit 3d506d8, the second commit afbd65a, which differs from it only in the slow session's setup margin (0.3 ns against 0.2 ns). The views of the second trial were taken ahead of the clean run (run 27).

Balance
-------

The balance measured the core_clk branches at 2.950 to 3.682 ns on the pre-ECO extraction, and its window ran from 3.113 to 3.463 ns, since taps 3ne and 2sw keep their one delay cell on the riser nets (FLW-0946). It made 57 edits in two passes (32 cells added, 20 removed, 5 resized), then found no edit in the third, and left the branches at 3.139 to 3.463 ns on its own estimate. One ctl_clk leaf stayed outside its window (FLW-0947). The route kept all 19 trunk wires through ``keep_trunk`` and 661 clock nets as fixed, routed 49,290 nets again with no violation, and took two antenna rounds.

First trial (3d506d8)
---------------------

============================= ====================================== ===================================
item                          run 24                                 run 26, 3d506d8
============================= ====================================== ===================================
core_clk insertion            3.711 ns (bank 1 low clk0)             3.467 ns (``u_reorder/slot_data``)
core_clk skew                 0.766 ns                               0.467 ns
ctl_clk offset from core_clk  not reported                           1.981 ns
setup, func, ss (sign-off)    +0.117 ns                              -0.0001 ns, 1 endpoint
hold, worst (sign-off)        +0.019 ns (shift, ff)                  +0.019 ns (shift, ff)
clocks, electrical groups     passed                                 passed
lane capture spread           0.105 ns, 0.161 ns                     0.106 ns, 0.161 ns
utilization                   46.83 %                                46.84 %
============================= ====================================== ===================================

The clock check passed every item on the extraction after the ECO route. The latest sink moved by 0.004 ns from the balance's estimate, because the route changed no clock wire but the delay cells' own nets. The one setup miss is the path from ``op_insert`` to ``hole_waiting``, which the session left at +0.18 ns with a setup margin of 0.2 ns and which lost 0.18 ns to the route and extraction. Its capture register could not take a later clock, since its arrival (3.314 ns) plus one stage would pass the latest register (3.463 ns). The rebuilt group failed on every view, which was expected, since the committed views were run 24's.
