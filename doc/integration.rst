Integration
===========

The block ``fcip`` is the FCIP tunnel framing engine of one 2GFC port. The chip has one for each FC port, and each sits in the channel between its FC port block, on its north edge, and the TCP offload engine, on its south edge. It is one flat hard block in sky130hd with a die of 5977.24 by 1014.56 um (6.064 mm2), eight SRAMs in one row across the middle, signals on met1 to met4 and its supply on met5 straps that continue the chip's straps. The AXI4-Lite port is on the west edge and the test pins are on the east edge. What is seen at the ports and registers is given in the interface document, and the layout in the floorplan document.

Run 36 is ``make signoff`` from a clean checkout of commit a620a24, the release 1.5 build: the flow to GDS with the spare cells and the core_clk network of the floorplan document (sections Spare cells and Clock trees), the ECO stage on the routed layout with its clock balance on the sign-off's extraction, the whole sign-off command, which ended in SIGNOFF PASS, and the project's own checks, which all passed.

Release 1.6 (run 39, commit 7f04a24) mends five defects of release 1.5's RTL and is laid out anew with the same outline, pins, pin order, straps, spare cells, constraints and budgets; its figures are in the README's table and the release document. The figures in this document are those of release 1.5 (run 36) unless they name another run, and were not measured again on release 1.6. Release 1.5 adds spare cells to the layout of release 1.4 (run 33, commit 5b502a7), which made ctl_clk with the clock gate described under Clocks; release 1.3 (run 27, commit 1aeda2a) made it with a divider of core_clk and a test multiplexer, which gave the same edges in func mode and selected core_clk in shift mode. The committed views are those of run 35, the same flow from a clean checkout of 9589422, which run 36 rebuilt equal (release document). Their pins and pin order are those of release 1.3.

Views
-----

``make views`` builds the hand-off views into ``build/views/``. The abstract (LEF), the timing models (Liberty) and the pin order file are committed in ``views/``. The GDS with fill, the netlists with and without supply pins, the parasitics (SPEF) at the minimum and maximum RC corners and the SDC of each mode are built by make and are not committed. There is a timing model for each mode (func, shift) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. An arc of a model that passes through an SRAM rests on the SRAM's typical-only Liberty and is an estimate. The Hand-off views document describes each file and its generator.

Pins
----

``flow/pins.tcl`` places the pins in groups centred on the macros that their unit serves (the floorplan document, section Pins). The pin order file in ``views/`` is the reference. The positions below are pin centres in the block's frame, with the origin at the south-west corner of the die, taken from the pin order file that ``make views`` wrote from the routed database of run 35, and they are the same as in runs 08, 12, 15, 20, 24, 27 and 33. They are derived from the macro positions and move only when the floorplan does.

====== ================================================== ====== ===========================
edge   pins                                               layer  position (um)
====== ================================================== ====== ===========================
north  lane 0 transmit, ``fc_tx0_*`` with ``fc_tx0_clk``  met2   x 3570.29 to 3653.09
north  ``fc_txclk``, ``fc_tx_rst_n``                      met2   x 3729.45, 3734.05
north  lane 1 transmit, ``fc_tx1_*`` with ``fc_tx1_clk``  met2   x 3809.95 to 3892.75
north  lane 0 receive, ``fc_rx0_*`` with ``fc_rxclk0``    met2   x 4802.17 to 4889.57
north  lane 1 receive, ``fc_rx1_*`` with ``fc_rxclk1``    met2   x 5545.07 to 5632.47
south  ``tcp_rx_*``                                       met2   x 1015.45 to 1990.65
south  ``core_rst_n``, ``core_clk``                       met2   x 2984.25, 2992.99
south  ``tcp_tx_*``                                       met2   x 4881.75 to 5552.89
west   ``axi_rst_n``, ``ctl_phase``, ``axi_*``            met3   y 143.14 to 870.74
east   ``test_mode``, ``scan_en``, ``scan_in``,           met3   y 351.22 to 664.02
       ``scan_out``
====== ================================================== ====== ===========================

Clocks
------

========== ========================================= ========= ========== ===============================================
clock      entry                                     func (ns) shift (ns) relation
========== ========================================= ========= ========== ===============================================
core_clk   pin, middle of the south edge             13.333    50.0       from the chip clock generator
ctl_clk    internal, output of the ctl_clk gate      26.667    core_clk   core_clk every other cycle, synchronous
fc_rxclk0  pin among the lane 0 receive pins         18.823    50.0       asynchronous to the core and to fc_rxclk1
fc_rxclk1  pin among the lane 1 receive pins         18.823    50.0       asynchronous to the core and to fc_rxclk0
fc_txclk   pin between the two transmit lanes        18.823    50.0       FC transmit reference, asynchronous to the core
fc_tx0_clk output pin among the lane 0 transmit pins 18.823    50.0       fc_txclk inverted
fc_tx1_clk output pin among the lane 1 transmit pins 18.823    50.0       fc_txclk inverted
========== ========================================= ========= ========== ===============================================

ctl_clk is not a port. A clock gate on core_clk opens in every other cycle, on the edge that ends a cycle in which ``ctl_phase`` is high, and the constraints define ctl_clk on its output (``u_clk_rst/u_ctl_clock_gate/u_gate/GCLK``) as a generated clock with core_clk's edges 1, 2 and 5, so ctl_clk is high for 6.667 ns of its 26.667 ns. The AXI4-Lite port runs on ctl_clk. The fabric finds its rising edges from ``ctl_phase``, a core_clk register output on the west edge, which is high in the core_clk cycle that ends on a ctl_clk rising edge. A core_clk edge at which ``ctl_phase`` is sampled high is therefore a ctl_clk rising edge. ctl_clk and ``ctl_phase`` keep running through a core reset. While ``axi_rst_n`` is asserted, ``ctl_phase`` is held low and ctl_clk stops. In shift mode test_mode holds the gate open, so the control registers take every core_clk edge, and the constraints define no ctl_clk.

Every crossing between fc_rxclk0, fc_rxclk1, fc_txclk and core_clk passes through a Gray-pointer FIFO or a two-flop synchroniser, and is bounded by ``set_max_delay -ignore_clock_latency`` of 13.3 ns with a false path for hold (the timing constraints document, section Exceptions). The constraints declare no clock groups. A chip that times the block from its netlist and parasitics must keep these bounds and must not declare clock groups or false paths between these clocks, because either would override the bounds.

Each forwarded clock is driven from a clock inverter beside its lane's data pins. Its rising edge lies in the middle of each data bit, which is launched on the rising edge of fc_txclk. The constraints define fc_tx0_clk and fc_tx1_clk as generated clocks on the output ports.

The port budgets below count from the mean clock arrival at the block's port registers, not from the clock pin. The chip must balance the clocks of the TCP offload engine and of the AXI4-Lite fabric against these arrivals. In run 36 they were as follows (func mode, mean over each clock's port registers, from the sign-off timing).

============== ================ ================ ================
clock          ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
============== ================ ================ ================
core_clk       2.99 ns          1.71 ns          1.16 ns
ctl_clk        3.15 ns          1.77 ns          1.18 ns
fc_rxclk0      1.04 ns          0.59 ns          0.40 ns
fc_rxclk1      1.16 ns          0.66 ns          0.44 ns
fc_txclk       0.88 ns          0.50 ns          0.34 ns
============== ================ ================ ================

On average ctl_clk reaches the control port registers 0.161 ns after core_clk reaches its port registers at ss_100C_1v60 (run 27, with the divider: 2.27 ns), so a fabric that clocks its AXI4-Lite side from core_clk sees the block's AXI4-Lite timing shifted by that difference.

The core_clk network is a balanced trunk of six ``clkinv_16`` stages from the pin to 32 taps, a ``clkbuf_16`` leaf buffer for every cluster of up to 24 registers below each tap, feeds of their own for the clock gates and the SRAM clock pins, a feed from the pin's net for the three control gates at the west end (the ctl_clk gate and the configuration and timestamp gates), and delay cells at the head of each branch (the floorplan document, section Clock trees). The flow's balance step sets them on the placement estimate, and the ECO stage sets them again on the sign-off's extraction, while the trunk keeps its routed wires. In run 36 the network has 776 cells and 435 leaf groups (``scripts/clock_tree.tcl``), and the ECO stage's balance made 25 edits, which left the branches at 3.073 to 3.374 ns on the extraction before its route. Its setup repair then gave six reorder registers a ``clkbuf_1`` each at their clock pins (the floorplan document, section Timing repair). On the sign-off extraction of run 36 at ss_100C_1v60, ``scripts/check_clocks.tcl`` measured 3.402 ns of insertion at ``u_reorder/event_skip``, one of those six, and 0.457 ns of skew, the earliest sink a register of the egress buffer's checksum, within the specification's 3.5 ns and 0.6 ns, with the same figures in shift mode (run 33: 3.412 and 0.398 ns). The ctl_clk registers lay at 3.265 to 3.346 ns, inside the core_clk window, and one hold cell (10 um2) sat on the paths between the two clocks (run 27: 362). The lane clocks met their 1.5 ns insertion target at 1.107 ns (fc_rxclk0), 1.233 ns (fc_rxclk1) and 0.934 ns (fc_txclk).

Resets
------

Every reset input is asserted low and may be asserted and released at any time, alone or with the others. It must stay low for at least 200 ns, and every clock that it clears must run while it is low. This length covers two cycles of the slowest clock (18.823 ns) for the synchronisers, the flush of an 8-entry FIFO on both sides, and margin (the specification, section Resets). Each reset is synchronised on assertion and on release in each domain that it clears, and the chip's reset paths need no timing relation to the block's clocks. No port accepts a transfer while the logic behind it is in reset.

=============== ================================== ==================================================================================
reset           clocks that must run               effect of this reset alone
=============== ================================== ==================================================================================
core_rst_n      core_clk, fc_rxclk0, fc_rxclk1,    Clears every core pipeline, buffer pointer and table. Delivery is left
                fc_txclk                           unsynchronised and the decapsulator unlocked. Every lane FIFO is flushed on both
                                                   sides, and a frame on the FC transmit lanes ends with an invalid EOF word. None
                                                   of the frames that it clears is counted. Registers and counters keep their
                                                   values, and ctl_clk and ``ctl_phase`` keep running. ``tcp_rx_ready`` is low
                                                   during the reset and for ten core_clk cycles after it (two to synchronise the
                                                   release, then eight).
axi_rst_n       core_clk                           Sets the registers and counters to their reset values, stops ctl_clk, holds
                                                   ``ctl_phase`` low, which keeps the ctl_clk gate closed. The AXI4-Lite ready outputs are low
                                                   during the reset and for four ctl_clk cycles after it.
fc_rx0_rst_n    core_clk, fc_rxclk0                Clears the lane 0 capture and flushes its FIFO on both sides. The encapsulator
                                                   drops the frame in progress.
fc_rx1_rst_n    core_clk, fc_rxclk1                As fc_rx0_rst_n, for lane 1.
fc_tx_rst_n     fc_txclk, core_clk                 Clears the transmit lanes and flushes their FIFO on both sides. The egress read
                                                   side drops the frame in progress and resumes at the next whole frame. The
                                                   frames that it drops are not counted.
=============== ================================== ==================================================================================

The reset inputs carry an input delay of 6.0 ns (against core_clk, and against fc_txclk for ``fc_tx_rst_n``) and a 13.3 ns bound to their first synchroniser stage, which leaves 7.3 ns inside the block. In run 12 the tightest of them, ``core_rst_n``, met the bound by 1.85 ns at ss_100C_1v60, and run 36's sign-off found every bound met. In shift mode the chip holds the reset inputs high, and ``test_mode`` also holds the synchronised resets inactive.

Port timing
-----------

Each lane of the FC port block must present its data and delimiter at the block's pins valid from 2.5 ns before to 2.5 ns after the rising edge of the lane's clock at its pin. The constraints express this as an input delay of 2.5 to 16.323 ns against the lane clock at its pin. The capture flops sit at the pins on a small local tree. In run 36 the data-to-clock arrival over each lane's 18 capture flops spread by 0.129 ns on lane 0 and by 0.117 ns on lane 1 at ss_100C_1v60 (``scripts/check_clocks.tcl``), against 0.6 ns. The capture data paths carry no hold delay, because the flow's shift-mode hold pass leaves them alone (run 12 spread lane 1 by 1.116 ns that way). The chip wiring from the FC port block must keep each lane's clock and data matched, because the window holds only at the block's pins.

On the transmit side the block launches data and delimiters on the rising edge of fc_txclk from flops at the pins, and the forwarded clock rises 9.41 ns later. At the pins the block gives at least 7.5 ns of setup and 7.5 ns of hold against each ``fc_txN_clk``, with an output delay of -7.5 to 7.5 ns. With the setup uncertainty taken off, this leaves the data-to-clock skew at the pins between 1.35 ns late and 1.86 ns early (the timing constraints document, section Ports). The FC port block samples on the forwarded rising edge and must absorb the chip wiring between the two blocks.

The TCP and AXI4-Lite budgets are written with ``at_mean_arrival`` of the sign-off package, and each counts from the mean arrival of its clock at the port registers of the routed block. The TCP outputs come from registers beside their pins and the TCP inputs go to registers beside their pins. ``tcp_rx_ready`` is a register output with no combinational path from any ``tcp_rx`` input. The tightest TCP input in run 36 was ``tcp_rx_lost``, with 0.55 ns of setup slack at ss_100C_1v60. The AXI4-Lite budget is set for a distant fabric. The budgets assume that a ``sky130_fd_sc_hd__buf_2`` drives each input and that each output carries 20 fF (40 fF on the AXI4-Lite outputs). A weaker driver or a heavier load must be timed again.

The slacks are those of the sign-off timing of run 36 in func mode, with extracted parasitics, derates of 0.95 and 1.05 on cells and nets and of 0.90 and 1.10 on the SRAMs, setup uncertainty of 3% of each period and hold uncertainty of 50 ps.

================== ============= ================================ ================================ =============== ==============
ports              clock         budget                           counted from                     setup, ss (ns)  hold, worst
                                                                                                                   corner (ns)
================== ============= ================================ ================================ =============== ==============
FC receive         fc_rxclkN     input 2.5 to 16.323 ns           lane clock at its pin            1.91            1.60
FC transmit        fc_txN_clk    output -7.5 to 7.5 ns            forwarded clock at its pin       0.11            2.03
TCP inputs         core_clk      input 0.0 to 6.0 ns              mean arrival at port registers   0.55            0.09
TCP outputs        core_clk      output 0.0 to 6.0 ns             mean arrival at port registers   5.03            0.29
``ctl_phase``      core_clk      output 0.0 to 6.0 ns             mean arrival at port registers   5.38            0.36
AXI4-Lite inputs   ctl_clk       input 0.0 to 13.3 ns             mean arrival at port registers   3.04            0.35
AXI4-Lite outputs  ctl_clk       output 0.0 to 13.3 ns            mean arrival at port registers   10.22           0.27
================== ============= ================================ ================================ =============== ==============

Every figure in the last column is at ff_n40C_1v95 except for FC receive, whose worst hold is at ss_100C_1v60. In run 12 the FC receive setup figure was 0.70 ns, with hold buffers on the capture paths.

Supply
------

The block has one supply pair, VDD and VSS, and the SRAM supplies ``vccd1`` and ``vssd1`` join them inside. Its supply pins are its met5 straps. ``flow/pdn.tcl`` builds the grid (the floorplan document, section Power grid), and the straps that the chip sees are these.

============= ========== ============ ============ ================================================== =======
strap         layer      width (um)   pitch (um)   centre lines (um, die frame)                       count
============= ========== ============ ============ ================================================== =======
VSS           met5       1.60         27.20        y 24.48 to 1003.68                                 37
VDD           met5       1.60         27.20        y 38.08 to 990.08                                  36
============= ========== ============ ============ ================================================== =======

The straps run east and west across the whole core, from x = 10.12 um to 5967.12 um. The grid is defined with a pitch of 27.20 um (ten standard cell rows) and an offset of 13.60 um from the core's south edge, which lies at y = 10.88 um. Each VDD strap lies 13.60 um above a VSS strap. These are the chip's straps. The chip's met5 grid must cross the block at this pitch and offset and feed each strap at both ends.

The static drop figure treats each strap end as an ideal source, at the 72 VDD and 74 VSS points that the ``[power]`` table of the sign-off configuration lists (x = 12.12 um and 5965.12 um on each strap). The load is the per-instance power of the sustained workload at tt_025C_1v80 and 1.80 V. Run 36 gave 15.7 mV on VDD (0.87%) and 14.5 mV on VSS (0.80%) (run 33: the same figures, worst at the egress macro ``u_decap/u_egress/u_ram_lo/u_macro`` and at REO3). The figure rests on the SRAM power and is an estimate.

The specification allows the block 3% of the supply on each rail. Because the drops of the levels add, this 3% is the block's share of the chip's static drop budget, and the chip's drop to the strap ends must fit in the rest of that budget. A strap fed at one end only, or not continued at the block's edge, would give the block more drop than the figure above, and that case was not analysed.

Routing over the block
----------------------

The block routes signals on met1 to met4 over its whole area, the SRAMs obstruct met1 to met4 over their bodies, and met5 carries the supply straps. The chip must not route any signal over the block on met1 to met5, and must place nothing on met5 over the block other than the continuation of the straps above. Chip wires reach the pins from outside the die edge, on met2 at the north and south edges and on met3 at the west and east edges. The margin between the core and the die edge (10.12 um at the west and east, 10.88 um at the north and south) belongs to the block. Signal routing on met5 in the 12.0 um between neighbouring straps was not analysed and is not allowed.

Scan
----

All 5,556 flops of the block are scan flops on eleven chains. ``flow/scan_stitch.tcl`` stitches them by clock domain and by location after global placement. No chain mixes clock domains, which leaves no need for lockup latches, and each chain shifts on the clock of its domain. The ctl_clk registers share chains 0 to 7 with the core_clk registers, because ``test_mode`` clocks them from core_clk.

============ ============================= ===================== ==========
chain        scan_in, scan_out bit         clock                 flops
============ ============================= ===================== ==========
0 to 7       0 to 7                        core_clk              642 each
8            8                             fc_rxclk0             180
9            9                             fc_rxclk1             180
10           10                            fc_txclk              60
============ ============================= ===================== ==========

The lengths were traced from ``scan_in`` to ``scan_out`` in the routed netlist of run 36 by ``tests/scan/chains.py``, which leaves out the 314 spare flops on their tie nets. Chain 7 holds one flop fewer than in runs 08 to 27 (643), because the ctl_clk gate replaced the divider's register (``ctl_divided``). The scan shift test (``tests/scan``) shifted each chain of that netlist at 20 MHz, one clock domain at a time with the other clocks stopped, and found each at its traced length. The lengths follow the flop count and the placement. At 20 MHz the longest chain, of 642 flops, loads in 32.10 us.

In shift mode the chip drives ``test_mode`` and ``scan_en`` high, holds all reset inputs high and runs all clock inputs at 20 MHz (50 ns). ``test_mode`` holds the ctl_clk gate open, so that the control registers take every core_clk edge, and holds the synchronised resets inactive. ``scan_en`` is also the test enable of every clock gate but the ctl_clk gate, whose test enable is ``test_mode``. In functional mode both are low. The test pins are on met3 at the east edge, 13.6 um apart, and each scan port has a ``sky130_fd_sc_hd__buf_4`` beside its pin. In shift mode each port has a budget of 0 to 20 ns each way against the mean arrival of its domain's clock, and the setup uncertainty is 1.5 ns. In functional mode the scan ports have 0 to 6.0 ns against core_clk (bits 0 to 7) or their lane clock (bits 8 to 10).

Spare cells
-----------

The base layers hold 157 clusters of spare cells for functional fixes that change metal and vias only (the floorplan document, section Spare cells). Each cluster has two each of ``nand2_1`` and ``nor2_1``, one each of ``nand3_1``, ``nor3_1``, ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``o22ai_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``, ``inv_2``, ``inv_4``, ``buf_2``, ``buf_4``, ``sdfrtp_1`` and ``sdfxtp_1``, and a ``conb_1`` tie cell. The cells are named ``spare_CLUSTER_CELL_N`` and the tie cell ``spare_CLUSTER_tie``. The place of each cluster is written to ``spares.rpt`` among the flow's placement reports, and the cells' places are in the final DEF.

======================= ======== =====================================================================
clusters                count    place, die frame (um)
======================= ======== =====================================================================
``south0_*``            35       y 83.6, x 95.2 to 5882.0 every 170.2
``south1_*``            35       y 228.9, x 95.2 to 5882.0 every 170.2
``north0_*``            34       y 789.5, x 97.7 to 5879.5 every 175.2
``north1_*``            34       y 932.3, x 97.7 to 5879.5 every 175.2
``channelN_south``      7        y 291.6, at the middle of each channel (x 759.9 to 5217.3)
``channelN_north``      7        y 728.1, at the middle of each channel
``control_south``       1        x 203.7, y 240.0, among the control registers
``control_north``       1        x 151.9, y 818.0, among the control registers
``rx_lane0``            1        x 4907.3, y 936.9, among lane 0's receive registers
``rx_lane1``            1        x 5463.9, y 925.6, among lane 1's receive registers
``tx_lane``             1        x 3696.3, y 863.9, among the transmit lane's registers
======================= ======== =====================================================================

A cluster's cells lie in rows of about 40 um beginning 20 um west of its place. Every register of the block lies within 170 um of a cluster's middle. Every input of a spare, the clock, reset, scan enable and scan input of the flops among them, is on the LO output of its cluster's tie cell (net ``spare_CLUSTER_tie_lo``), and every output is open. The spare flops are therefore held in reset with their clock low, are in no scan chain and take no clock.

A metal fix cuts the tie net's wire at each spare input that it uses and wires the new nets there, and wires the spare's output. A spare flop that becomes a register takes its clock from the nearest leaf buffer of its domain, its reset from the domain's synchronised reset net, and ``scan_en`` on its scan enable. To stay testable it is cut into the nearest chain of its domain between two neighbouring flops, which lengthens that chain by one. A fix on a path of its own domain costs about 0.22 ns for a drive-1 gate at ss plus about 4 ps for each um of distance to the cluster, and fits where the path's setup slack allows. The gates and tie cells are marked dont_touch in the database, and the flops are not. The spares add 25,341 um2 of cells and no power beyond their leakage.

Power
-----

The sign-off power analysis of run 36 ran on the routed database with the tt_025C_1v80 parasitics, in func mode, with the activity of the bench's workload run. That run carries maximum frames both ways at full rate for 110.3 us, with core_clk at 13.334 ns and the lane clocks within 0.01 ns of 18.823 ns.

=========================== ==========
group                       mW
=========================== ==========
clock network               12.6
sequential                  14.5
combinational               9.7
SRAMs                       65.3
total                       102.1
=========================== ==========

Leakage is 0.14 mW and is included in the groups. The total is 11.27 uJ over the run, or about 57 mA from 1.80 V. The spares add leakage only. In run 33 (release 1.4) it was 102.1 mW, in run 27 (release 1.3) 102.0 mW, in run 20 101.7 mW, in run 15 101.5 mW, in run 12 101.6 mW, and in run 08 108.2 mW, with 19.2 mW in the clock network. Glitch power is left out, because the activity comes from a simulation without cell delays. The SRAM figure rests on the SRAM's typical-only Liberty and on the 4 mW per SRAM that the specification sets, and it is an estimate. No power figure was made at the slow or fast corner, or in shift mode.

Estimates, open items and unchecked work
----------------------------------------

These figures are estimates:

* timing figures and model arcs through an SRAM, because the SRAM has a typical-only Liberty, which is used at all three corners with derates of 0.90 and 1.10,
* the power and the static drop, because the SRAM power rests on the same view and on the specification's 4 mW per SRAM,
* the slew at the SRAM address and mask pins, which the sign-off configuration holds to the design's 1.5 ns in place of the kit's 0.04 ns. A ``sky130_fd_sc_hd__buf_8`` beside each side pin drives them, and the worst in run 12 was 1.17 ns on ``addr1[1]`` of REO2 at tt_025C_1v80 (run 08: 0.93 ns on ``wmask0[0]`` of REO3).

No item is open at run 36: ``signoff/pending`` is empty, and the testbench keeps no pending list (``tb/pending`` is absent). The core_clk insertion and skew are met at 3.402 ns and 0.457 ns in both modes, and setup is met at +0.107 ns. The insertion is set by a reorder capture register that the ECO stage gave a later clock (README, Open items).

These were not checked:

* the inside of the SRAMs, which DRC and LVS treat as black boxes, and the metal density,
* the LEF58_ENCLOSURE rules that the router's checker skips,
* crosstalk, and electromigration against any limit,
* capture with ``test_mode`` high and ``scan_en`` low, which is not a mode of the constraints, and fault coverage, for which no patterns were generated,
* the chip's side of the interfaces: its wiring to the pins, its drop to the strap ends and any routing over the block.
