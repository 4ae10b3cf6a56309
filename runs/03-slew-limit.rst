Slew limit, port buffers and side-pin drivers
=============================================

Run 02 lost a quarter of its placed cell area to buffers, and its utilization rose to 47.44%. The global placer's repair had found thousands of slew violations against the design limit of 0.75 ns, which a mid-size cell at the slow corner exceeds with a few loads and 100 um of wire. This run set the design limit to the cells' own 1.5 ns, which also stands for the SRAM pins, and made ``sky130_fd_sc_hd__buf_4`` the port buffer in place of the delay cell that ``buffer_ports`` had picked. It also added ``flow/side_pins.tcl``, which puts a ``sky130_fd_sc_hd__buf_8`` beside each of the 120 SRAM side pins after repair. The RTL is that of run 02 (commit 4fdfd14).

Before the change, 97 of the 120 side pins were driven from over 60 um away, the farthest from 843 um::

    side pins 120, driver beyond 60 um: 97, worst 843 um (u_reorder/u_bank1_lo/u_macro/csb1 <- u_reorder/u_bank1_lo/place14144)

After it, every side pin is driven from within 12 um.

The repair in global placement now finds a fifth of the slew violations::

    [INFO RSZ-0027] Inserted 210 sky130_fd_sc_hd__buf_4 input buffers.
    [INFO RSZ-0034] Found 858 slew violations.
    [INFO RSZ-0038] Inserted 1337 buffers in 934 nets.

The buffer area halved, the utilization came to 46.09%, and the worst core_clk slack improved, because the long paths lost buffer stages. A global route of the placement ended with no overflow, where run 02 had 368. The channel count of ``check_floorplan.tcl`` had given every SRAM pin on a top or bottom edge to a channel. It now gives them to their band, and counts 450 nets for 1422 tracks, 60% in the fullest channel (REO2 to REO3).

Worst paths
-----------

=================================================================== =========== =====================================================
endpoint                                                            slack (ns)  logic
=================================================================== =========== =====================================================
``u_reorder/read_slot`` (from itself)                               -2.64       select of input or skid word, compare in all eight
                                                                                table entries, reduction in ``u_table``, wait and
                                                                                skip decision back into the select
``u_reorder/tcp_rx_ready``                                          -2.26       the same decision, to the ready register
``u_reorder/op_head_target``, ``op_mask0/1``, ``op_insert_*``       -1.64       word select, table compare and reduction, operation
                                                                                decode
``u_decap/u_hunter/frame_words``                                    -1.25       ``window_mask`` to the header check at eight offsets,
                                                                                first-hit search, one-hot pick, 8-way OR-mux
``u_decap/u_hunter/start_distance``, ``end_distance``               -0.64       the same cone, into the distance registers
=================================================================== =========== =====================================================

The reorder manager's stage 1 forms a loop: ``read_slot`` chooses the word that stage 1 compares, and the outcome of the compare decides whether the word waits, which sets ``read_slot`` again. The path into ``read_slot`` arrives at 14.89 ns against a required 12.25 ns, with about 40 cells in the cone, so the loop has to be cut in the RTL, for example by deciding the wait from the registered result of the previous compare. The hunter's cone from the window register to ``frame_words`` is 1.25 ns too long for one cycle.

Figures
-------

=================== ========== ==========
figure              run 02     run 03
=================== ========== ==========
core_clk WNS        -3.09 ns   -2.64 ns
core_clk TNS        -259.26 ns -118.65 ns
hold (slow, ideal)  +0.28 ns   +0.31 ns
utilization         47.44%     46.09%
placed cells        53,815     46,936
buffer area         0.116 mm2  0.056 mm2
global route        368        0 overflows
place time          15.5 min   11.9 min
=================== ========== ==========

The placed target of -0.67 ns is not met. Not checked: hold at the fast corner, the forwarded clock outputs (ideal clocks), detailed routing.
