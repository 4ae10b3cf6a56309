Placement at commit 273296a
===========================

Run 05 missed placed timing by 3.26 ns in stage 1 of the reorder manager, on a path from ``slot_lost`` through the length select and a 2 mm broadcast to the table entries. Commit 273296a forms each word's length and minus its end in carry-save form in front of the input register, so that the table compare, the window check and the head clearance start from registers. Synthesis gave 44,317 cells.

Fenced table
------------

Two placements tried to hold the table in the south band by a region, from the RTL of 273296a in scratch copies of the project. Global placement keeps a region's cells inside it and every other cell outside, whatever the region type. A region over the whole south band under the four reorder banks pushed the decapsulator and encapsulator into the north band and the east end; the half-wirelength tripled against run 05 and placed WNS was -12.69 ns. A fence sized to the table at half density (458 um wide) stopped global placement with GPL-0305 at a constant overflow of 2.72 inside the fence. Regions were dropped.

Placement without routability inflation
---------------------------------------

With ``GPL_ROUTABILITY_DRIVEN = 0`` and no region, at a density of 0.60, placement kept the table in the south band under REO1 and REO2. The slow corner with placement parasitics and ideal clocks gave::

    core_clk  u_reorder/op_head_target[20]$_DFF_P_/D   slack  1.05 (MET)
    fc_tx1_clk  fc_tx1_data[1] (output)                 slack -0.28 (VIOLATED)
    wns max -0.28

The core_clk target of this stage (-0.67 ns) is met with 1.05 ns to spare. The one miss is the forwarded transmit clock, which has no latency with ideal clocks, so it is judged after the clock tree. ``check_floorplan.tcl`` passed: 504 nets in the row's nine gaps, the fullest channel REO2-REO3 at 137 nets on 178 tracks (77%), placed utilization 45.83%, 5,491 scan flops stitched in eleven chains.

Global routing
--------------

The clock tree of ``flow/clock_trunk.tcl`` was built on this placement, and global routing then failed to converge: the overflow was 2,094 after 15 extra iterations and 5,053 after 25. The congestion report put it in the macro row, mostly at capacity 0 in the routing grid row from 717.6 to 724.5 um, just above the SRAMs' top edge at 718.40 um. The cells were packed at up to 60% around the reorder and decapsulator macros.

Placements at densities of 0.40 and 0.30 left less overflow (1,090 and 675 after 10 and 15 iterations), again mostly at capacity 0 in that grid row. Global routing of the 0.30 placement alone, with layer adjustments of 0.2 on every layer and with 0.3, 0.2, 0.1 and 0.1 on met1 to met4, ended with GRT-0116 at 941 and 896 overflows, 548 of them in the row at 717.6 um, mostly on met2. The SRAM's met1 and met2 obstruction ends 0.62 um below its top edge, so at 718.40 um it reaches 0.18 um into that grid row and blocks every vertical track of the row across all eight macros. Commit 7bb6c8f moves the top edges to 0.5 um above a multiple of 6.9 um, so the obstruction ends inside the row below, and lowers the placement density to 0.30.

Figures
-------

=================== ========== ========== ==============
figure              run 05     run 06     run 06, 0.30
=================== ========== ========== ==============
commit              787ecad    273296a    273296a
placement density   0.60       0.60       0.30
core_clk WNS        -3.26 ns   +1.05 ns
worst channel       241 nets   137 nets
utilization         46.41%     45.83%
synthesized cells   43,261     44,317     44,317
global route        not run    failed     failed
=================== ========== ========== ==============
