ECO trial: clock balance on extraction with the trunk kept
==========================================================

Run 26 is two trials of the ECO stage in a scratch clone with run 24's flow databases, which a clean run of the same flow inputs reproduces: the post-flow steps of ``tests/signoff.sh`` (finish, netlist, extraction, ECO stage, finish, netlist and extraction again, ``make views``), the sign-off command's groups parasitics, slack, clocks, electrical and rebuilt (``--only``), and ``scripts/check_clocks.tcl``, all at 8 threads. The first trial ran commit 3d506d8 and the second commit aebfadd, which lets a core_clk capture register take its clock up to 3.48 ns; a start of afbd65a between them was stopped after its slow session. The views of the second trial were taken ahead of the clean run (run 27).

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

The start of afbd65a, whose setup margin of 0.3 ns left the worst path at +0.11 ns in the session, against +0.18 ns with 0.2 ns, and was stopped after its slow session.

Second trial (aebfadd)
----------------------

With the margin back at 0.2 ns, the slow session let a core_clk capture register take its clock up to 3.48 ns. Three registers took one ``clkbuf_1`` stage each, ``hole_waiting`` (to 3.482 ns), ``event_skip`` (3.486 ns) and ``op_head_target[21]`` (3.478 ns), and two launch registers were sized up (``op_insert``, ``issue_pointer[0]``). The session read +0.229 ns after its repairs, the fast session changed 2 cells, and the incremental global route left an overflow of 239, which the detailed route absorbed. The route kept the 19 trunk wires and 659 clock nets, routed 49,290 nets again with no violation and took two antenna rounds.

============================= ====================================== ===================================
item                          run 26, 3d506d8                        run 26, aebfadd
============================= ====================================== ===================================
core_clk insertion            3.467 ns                               3.484 ns (``op_head_target[21]``)
core_clk skew                 0.467 ns                               0.487 ns
ctl_clk offset from core_clk  1.981 ns                               1.965 ns
setup, func, ss (sign-off)    -0.0001 ns, 1 endpoint                 +0.122 ns
hold, worst (sign-off)        +0.019 ns (shift, ff)                  +0.019 ns (shift, ff)
slack, clocks, electrical     slack failed                           passed
lane capture spread           0.106 ns, 0.161 ns                     0.102 ns, 0.160 ns
utilization                   46.84 %                                46.84 %
============================= ====================================== ===================================

The insertion is set by the capture registers that took a stage, 0.016 ns under 3.5 ns. The committed views are those of this trial. Its rebuilt group failed, because the trial's own clone still held run 24's views. The other groups of the sign-off command were not run.
