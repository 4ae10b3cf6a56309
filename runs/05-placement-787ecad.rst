Placement at commit 787ecad
===========================

Run 04 missed placed timing by 1.38 ns on a path from ``tcp_rx_keep`` through an adder in front of the reorder manager's input register. Commit 787ecad registers every TCP receive port with no logic in front of the input register, and each slot forms its length in stage 1, where the table compares the word against every entry in carry-save form. This run took that RTL through synthesis, floorplan and placement with the settings of run 04.

Synthesis gave 43,261 cells. The core came out at 5957.00 by 992.80 um, with channels of 59.80 um and end gaps of 36.80 um, and the placed utilization at 46.41%.

Timing at placement
-------------------

The slow corner with placement parasitics and ideal clocks gave::

    tns max -75.50
    wns max -3.26
    worst slack min 0.41
    core_clk period_min = 16.59 fmax = 60.27

The input path of run 04 is gone, and every TCP input reaches its register directly. The worst paths are again in stage 1 of the reorder manager, now from the slot registers::

    u_reorder/hole_waiting$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_4)   12.26   15.52   -3.26 (VIOLATED)

The path runs from ``slot_lost`` through the select of the word length (byte count or loss length), a chain of four placement buffers that carries the length to all eight entries (1.6 ns), the carry-save compare in ``g_entry[6]`` and ``g_entry[7]`` (5 ns), the reduction over the table and the wait decision into ``hole_waiting``. A placed estimate of the unit alone had put this cone 2.5 ns inside the clock. The difference is the spread of the unit, which the picture shows over all four reorder macros in both bands, so the length and start buses run about 2 mm.

Channels
--------

``check_floorplan.tcl`` fails four channels, all beside the reorder banks or the ingress macros::

    REO0-REO1 at  730.02 um: 59.80 um wide, 241 nets, 179 tracks
    REO1-REO2 at 1472.92 um: 59.80 um wide, 163 nets, 178 tracks
    REO2-REO3 at 2215.82 um: 59.80 um wide, 173 nets, 178 tracks
    ING0-ING1 at 5187.42 um: 59.80 um wide, 162 nets, 179 tracks

The limit is 80% of the vertical tracks. The reorder manager's write and read sides are placed in both bands, so their nets cross the row between the banks instead of through the macros. The next step is to hold each side of the reorder manager in its own band (a region for the stage-1 logic and table south, the read side north) and to shorten the table's broadcast buses, so that both the channel count and the stage-1 wires come down together.

Figures
-------

=================== ========== ==========
figure              run 04     run 05
=================== ========== ==========
commit              333494e    787ecad
core_clk WNS        -1.38 ns   -3.26 ns
core_clk TNS        -42.72 ns  -75.50 ns
hold (slow, ideal)  +0.33 ns   +0.41 ns
utilization         46.37%     46.41%
synthesized cells   41,876     43,261
channels over 80%   2          4
=================== ========== ==========

The placed target of -0.67 ns is not met. Not checked: global route of this placement, hold at the fast corner, the forwarded clock outputs (ideal clocks), detailed routing.
