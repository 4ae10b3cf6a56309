First placement of the RTL
==========================

The first full run took the RTL of the working tree before commit f956377, with the reorder manager still being written, through synthesis, floorplan and placement at the slow corner. Timing was read at placement with wire parasitics estimated from the placement and ideal clocks.

Synthesis gave 45,341 cells (43,244 logic cells, buffers and ties aside) and 0.3133 mm2 of standard cells. The floorplan derived a core of 5957.00 by 992.80 um, with channels of 59.80 um and end gaps of 36.80 um.

Findings
--------

The flow check failed on 14,651 supply pins of the cells that placement added::

    FAIL supply pin load_slew7671/VPWR is unconnected
    FAIL func: unconstrained endpoints such as fc_tx0_clk, fc_tx1_clk,
      u_clk_rst/u_control_reset/stage1$_DFF_P_/D, u_clk_rst/u_core_reset/stage1$_DFF_P_/D, ...

The port buffers and repair buffers get no supply until the rails are connected again, so a hook after detailed placement now runs ``global_connect``. The reset synchronisers take the raw reset on their D input, and a reset port without an input delay gives the path no arrival, so the bound on it timed nothing. The reset inputs now have an input delay against the clock of their first synchroniser in functional mode, and are held inactive by case analysis in shift mode. The forwarded clock ports are clock sources, and the check now leaves them out.

The core chains were sliced along the strip, so the westmost chain began 6 mm from its scan input on the east edge::

    u_regs/write_address[8]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxtp_1)   25.55   25.60   -0.05 (VIOLATED)

The chains now lie in bands along the strip and run west and back east, so both ends of every chain sit at the test pins.

The worst core_clk paths were all in the reorder manager, 138 endpoints, from the register that selects the input or the skid word (``u_reorder/read_slot``) through the sequence arithmetic, the table compare in ``u_table/g_entry[*]`` and the priority reduction to ``op_mask``, ``op_d_target`` and ``op_r_target``::

    u_reorder/op_mask1[3]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.24   15.50   -3.26 (VIOLATED)

The path has 45 cells, 16 of them placement buffers, and the reorder unit spread over 1.4 mm of the south band. This was passed to the reorder design, whose next commit restructured stage 1.

Figures
-------

=================== ========= ========
figure              before    after
=================== ========= ========
core_clk WNS        -3.26 ns  see run 02
core_clk TNS        -369.4 ns see run 02
unconnected supply  14,651    0
utilization         46.65%    see run 02
=================== ========= ========

Not checked in this run: hold at the fast corner, the forwarded clock outputs (ideal clocks), routing.
