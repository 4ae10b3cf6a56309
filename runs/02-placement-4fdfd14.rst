Placement at commit 4fdfd14
===========================

The RTL of commit 4fdfd14 (reorder table of 8 entries, stage 1 of the reorder manager restructured) was taken through synthesis, floorplan and placement with the fixes of run 01: supplies connected after detailed placement, reset inputs with an input delay, and scan chains in bands that start and end at the test pins.

Synthesis gave 40,860 cells (39,004 logic cells) and 0.2906 mm2. The floorplan derived a core of 5940.44 by 990.08 um with channels of 59.34 um and end gaps of 30.36 and 29.90 um. ``check_flow.tcl`` passed in both modes, and the early sign-off run passed lock, constrained, exceptions, sdc and placement (taps).

Timing at placement
-------------------

The slow corner with placement parasitics and ideal clocks gave::

    tns max -259.26
    wns max -3.09
    worst slack min 0.28
    core_clk period_min = 16.42 fmax = 60.90

118 core_clk endpoints fail, in two places.

* Reorder manager, stage 1 (``u_reorder/read_slot`` to ``op_head_target``, ``op_mask0/1``, ``op_insert_*``, ``op_grow_here``, -3.09 ns, 95 endpoints). The select of the input or the skid word drives the compare of every table entry in ``u_table/g_entry[*]`` (10 levels), then the reduction over the eight entries in ``u_table`` (12 levels), then the operation decode (8 levels). The word select, the entry compare and the decode do not fit one cycle together.
* Hunter (``u_decap/u_hunter/row_b`` to ``start_distance``, ``end_distance`` and ``frame_words``, -1.15 ns, 35 endpoints). The oldest window row feeds the header check at eight offsets (``candidate_ok``), the first-hit search over ``hits_a`` and ``hits_b``, the one-hot ``pick`` and the 8-way OR-mux of ``candidate_start``, ``candidate_end`` and ``candidate_length`` into the distance registers.

Area and routing
----------------

Utilization came out at 47.44%, against 46% planned. Placement added 14,572 buffers, 13,501 of them during timing-driven global placement, for 0.116 mm2, a quarter of the placed standard cells. The global placer's repair found 2,195 and then 3,785 slew violations against the design limit of 0.75 ns at the slow corner. The port buffers were ``sky130_fd_sc_hd__clkdlybuf4s15_1``, a delay cell, in every port path::

    [INFO RSZ-0027] Inserted 210 sky130_fd_sc_hd__clkdlybuf4s15_1 input buffers.
    [INFO RSZ-0034] Found 3785 slew violations.
    [INFO RSZ-0038] Inserted 3361 buffers in 3702 nets.

A global route of this placement (met1 to met4, adjustment 0.2) ended with 368 overflows, 244 of them on met2. The vertical overflow lies in the west gap (about 43), the REO0 to REO1 channel (about 60) and the REO1 to REO2 channel (30), and the horizontal overflow (69) in the north band between 1.5 and 2.5 mm, over the reorder read side and the hunter. The channels east of REO3, the EGR1 to ING0 channel among them, had none. The net count of ``check_floorplan.tcl`` agrees: 259 nets for 177 tracks between REO1 and REO2.

The next run takes the cells' own slew limit of 1.5 ns as the design limit and ``sky130_fd_sc_hd__buf_4`` as the port buffer.

Figures
-------

=================== ==========
figure              value
=================== ==========
core_clk WNS        -3.09 ns
core_clk TNS        -259.26 ns
hold (slow, ideal)  +0.28 ns
utilization         47.44%
placed cells        53,815 (and 47,452 taps)
buffer area         0.116 mm2
global route        368 overflows
=================== ==========

Not checked: hold at the fast corner, the forwarded clock outputs (ideal clocks), detailed routing.
