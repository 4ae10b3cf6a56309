Placement at commit 333494e
===========================

The RTL of commit 333494e takes the slot select and view multiplexers off the reorder manager's stage-1 compares and checks the hunter's header candidates as the window loads. It was taken through the flow of run 03 unchanged.

Synthesis gave 41,876 cells (40,043 logic cells) and 0.2981 mm2, and the floorplan derived the same core as run 03, 5940.44 by 990.08 um. ``check_flow.tcl`` passed in both modes, every SRAM side pin is driven from within 19 um, and the utilization is 46.37%.

Timing at placement
-------------------

::

    tns max -42.72
    wns max -1.38
    worst slack min 0.33
    core_clk period_min = 14.61 fmax = 68.44

The hunter (+0.68 ns) and the egress buffer (+0.98 ns) now meet timing. 62 endpoints fail, all in the reorder manager.

============================================================ =========== ==========================================================
endpoint                                                     slack (ns)  logic
============================================================ =========== ==========================================================
``u_reorder/slot_end_low[0][*]`` from ``tcp_rx_keep[2]``     -1.38       the segment end, sequence number plus the byte count of
                                                                         ``tcp_rx_keep``, is added from the ports ahead of the
                                                                         input register, after the 6.0 ns input delay, into an
                                                                         enable flop whose setup is 0.93 ns
``u_reorder/op_head_target[*]`` from ``op_below``            -1.06       ``op_below`` through the entry compare in
                                                                         ``u_table/g_entry[0..1]`` and the head target arithmetic
``u_reorder/read_slot``, ``tcp_rx_ready``, ``slot_valid``    -0.52       ``slot_start[0][28]`` through the wait decision, the loop
                                                                         of run 03, now 0.52 ns short
============================================================ =========== ==========================================================

The first path breaks the rule that every TCP port is registered next to its pin. Registering ``tcp_rx_seq`` and ``tcp_rx_keep`` as they arrive and adding the byte count in stage 1 removes it. The placed target of -0.67 ns is not met.

Channels
--------

The placement spread the reorder manager along the south band from 0.7 to 3.3 mm, with its read side in the north band from 0.8 to 2.0 mm, and the decapsulator along the north band from 1.8 to 4.6 mm. ``check_floorplan.tcl`` counts 389 nets between REO1 and REO2, 380 of them the reorder manager's, against 177 tracks, and 145 between ING0 and ING1 (the encapsulator) against 178. A global route ended with 1,037 overflows (met2 614, met1 242, met4 178), spread over the channels from REO0 to the east gap and the edges of ING1, where run 03 had none::

    met2            755185        201061           26.62%             1 /  2 / 614
    Total          2594181        863127           33.27%             3 /  5 / 1037

The reorder manager's write side and read side are connected by some 380 nets that want the same channel. The floorplan gives them no more room, since the channels are at 59.34 um of their 60 um, so the crossing has to be narrowed in the RTL (the write-to-read forwarding carries rows and masks of 144 bits, and the table state feeds the read side) or the reorder logic kept in one band.

Figures
-------

=================== ========== ==========
figure              run 03     run 04
=================== ========== ==========
core_clk WNS        -2.64 ns   -1.38 ns
core_clk TNS        -118.65 ns -42.72 ns
hold (slow, ideal)  +0.31 ns   +0.33 ns
utilization         46.09%     46.37%
placed cells        46,936     48,041
global route        0          1,037 overflows
=================== ========== ==========

Not checked: hold at the fast corner, the forwarded clock outputs (ideal clocks), detailed routing.
