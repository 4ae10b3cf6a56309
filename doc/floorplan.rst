Floorplan
=========

The block is a 6:1 strip between the FC port block on its north edge and the TCP offload engine on its south edge. The eight SRAMs stand in one row across the middle of the strip, and the logic fills a band north and a band south of the row. Every 64-bit word crosses the strip once, through an SRAM, which is written from the side its data comes from and read on the side its data goes to.

The floorplan is built by the flow's hooks in ``flow/`` from the synthesized netlist, and finds every object by query. The figures below are those of run 07, the RTL and flow at commit 7bb6c8f.

Outline
-------

``flow/floorplan.tcl`` derives the core from the synthesized area before the floorplan is initialized. Utilization is counted as standard cells with taps (no fill or decap) plus macros, over the core, and the target is 46%.

================================================ ============== ============================================
quantity                                         value          source
================================================ ============== ============================================
macros M, 8 x 683.10 x 416.54 um                 2.2763 mm2     SRAM LEF
synthesized standard cells                       0.3108 mm2     synthesized netlist, 44,317 cells
scan flops in place of 5,491 flops               +0.0344 mm2    each flop's scan equivalent
port buffers, repair and clock tree              +10%           allowance
placed standard cells P                          0.3797 mm2
taps t, one 0.46 um site every 28 um of row      1.64%          of the rows beside the macros
core A = (M (1 - t) + P) / (0.46 - t)                           before rounding
core height, rounded up to 365 rows of 2.72 um   992.80 um      sqrt(A / 6)
core width, 6 x height on the 0.46 um site grid  5957.00 um
core area                                        5.9141 mm2
================================================ ============== ============================================

The die adds 10.12 um (22 sites) on the west and east and 10.88 um (4 rows) on the north and south, for 5977.24 by 1014.56 um. The placed utilization is measured by ``scripts/check_floorplan.tcl`` and must lie within 46% plus or minus 2 points. The placed design came out at 45.86%. The allowance of 10% holds only while repair keeps to the cells' own slew limit of 1.5 ns. With a design limit of 0.75 ns, placement added a quarter of the cell area in buffers and the utilization rose to 47.4% (run 03).

Macro row
---------

``flow/macros.tcl`` places the macros and fixes them. From west to east:

===== ================================= ======= ====== =========================================
label instance                          x (um)  orient port use
===== ================================= ======= ====== =========================================
REO0  u_reorder/u_bank0_lo/u_macro      46.92   R0     written from the south, read to the north
REO1  u_reorder/u_bank0_hi/u_macro      789.82  R0     written from the south, read to the north
REO2  u_reorder/u_bank1_lo/u_macro      1532.72 R0     written from the south, read to the north
REO3  u_reorder/u_bank1_hi/u_macro      2275.62 R0     written from the south, read to the north
EGR0  u_decap/u_egress/u_ram_lo/u_macro 3018.52 MX     written from the north, read to the south
EGR1  u_decap/u_egress/u_ram_hi/u_macro 3761.42 MX     written from the north, read to the south
ING0  u_encap/u_ram_lo/u_macro          4504.32 MX     written from the north, read to the south
ING1  u_encap/u_ram_hi/u_macro          5247.22 MX     written from the north, read to the south
===== ================================= ======= ====== =========================================

The row needs 8 x 683.10 = 5464.80 um of macros, seven channels of 45 to 60 um and two end gaps of 25 to 40 um, so a core from 5829.80 to 5964.80 um wide. The 5957.00 um core leaves 492.20 um. The channels take what end gaps of 30 um leave, up to 60 um, on the 0.46 um site grid, which gives channels of 59.80 um and end gaps of 36.80 um. If the outline left less than 365 um or more than 500 um beside the macros, the floorplan stops with FLW-0901, because the row and the 46% outline then conflict. The table is never sized up to fill area.

All macros share one bottom edge at y = 301.56 um, so the top edge lies at 718.10 um, 0.5 um above a multiple of 6.9 um from the die origin. 6.9 um is the global routing grid. The SRAM's met1 and met2 obstruction ends 0.62 um below its top edge, so it stays inside the grid row below the edge. With the edge 0.8 um above the grid line (run 06) the obstruction reached 0.18 um into the row above, which then had no vertical track across all eight macros, and global routing could not converge.

Soft placement blockages cover the seven channels and the two end gaps over the height of the row. Global placement keeps logic out of them, and the legalizer and repair may still use their sites. These sites are reserved for the drivers of the SRAM side pins (``addr0[2:8]``, ``clk0``, ``csb0`` and ``web0`` on one side, ``addr1[2:6]`` and ``csb1`` on the other) and for buffers on the nets that pass through. After repair, ``flow/side_pins.tcl`` inserts a ``sky130_fd_sc_hd__buf_8`` 6 um beside each of the 120 side pins other than the clocks, and detailed placement legalizes it into those sites, so every side pin is driven from within 12 um. Rows are cut 2 um clear of the macros, and every row beside them is at least 14 um long, so it keeps its taps.

Channels
--------

The macros block met1 to met4 over their whole area, so every net between the bands passes through a channel or an end gap. Met2 (0.46 um pitch) and met4 (0.92 um pitch, less two straps of 1.6 um every 27.14 um) run north and south, which gives a 59.34 um channel 177 vertical tracks. ``scripts/check_floorplan.tcl`` counts the nets of each channel on the placed design. A net with pins in both bands (an SRAM pin on a top or bottom edge counts to its band) takes the least used channel within the span of its pins, or else the nearest one. A net on an SRAM side pin belongs to the channel beside that pin. The count is held to 80% of the channel's tracks.

============ ========== ====== ======== ==========================================================
channel      width (um) nets   tracks   main traffic
============ ========== ====== ======== ==========================================================
west gap     36.80      83     110      control registers between the bands, REO0 side pins
REO0-REO1    59.80      28     179      side pins of REO0 and REO1
REO1-REO2    59.80      105    178      reorder manager, write side (south) to read side (north)
REO2-REO3    59.80      97     178      reorder manager, write side (south) to read side (north)
REO3-EGR0    59.80      18     179      side pins of REO3 and EGR0
EGR0-EGR1    59.80      66     179      decapsulator, egress read side up to the transmit lanes
EGR1-ING0    59.80      20     178      side pins of EGR1 and ING0
ING0-ING1    59.80      41     179      encapsulator, write side (north) to transmit side (south)
east gap     36.80      7      110      ING1 side pins
============ ========== ====== ======== ==========================================================

The row carries 465 nets on 1470 tracks, and the fullest opening is the west gap at 75%. The reorder manager's stage-1 logic and table sit in the south band under REO1 and REO2, beside the TCP receive pins, and only its forwarding rows and read addresses cross to the read side. In run 05 the table was spread over both bands and the channels between the reorder banks carried up to 241 nets.

Placement
---------

Global placement runs timing-driven without routability inflation (``GPL_ROUTABILITY_DRIVEN = 0``) at a target density of 0.30. With inflation the placer spread the table over both bands (run 05). At a density of 0.60 it packed the reorder and decapsulator logic so tightly that global routing did not converge (run 06). At 0.30 the logic spreads along the bands and global routing converged with no overflow (run 07).

The placed design is shown below, the reorder manager in blue, the decapsulator and hunter in red, the encapsulator in green, the receive lanes in orange, the transmit lanes in violet, the control registers in brown and the buffers and taps in grey. The SRAMs are dark, and the soft blockages over the channels yellow.

.. image:: fcip_placed.png
   :width: 100%

Pins
----

``flow/pins.tcl`` places every pin at the die edge on the routing tracks, in groups centred on the macros that their unit serves. Pins on the north and south edges are on met2, those on the west and east edges on met3.

========= ============================================ ========================================== =========
edge      pins                                         place                                      pitch
========= ============================================ ========================================== =========
north     lane 0 receive: ``fc_rx0_data[15:8]``,       centred over ING0                          4.6 um
          ``fc_rx0_dlm[1:0]``, ``fc_rxclk0``,
          ``fc_rx0_data[7:0]``, ``fc_rx0_rst_n``
north     lane 1 receive, in the same order            centred over ING1                          4.6 um
north     lane 0 transmit: ``fc_tx0_data[15:8]``,      120 um west of the EGR0 to EGR1 channel    4.6 um
          ``fc_tx0_dlm[1:0]``, ``fc_tx0_clk``,
          ``fc_tx0_data[7:0]``
north     ``fc_txclk``, ``fc_tx_rst_n``                at the EGR0 to EGR1 channel                4.6 um
north     lane 1 transmit, in the same order           120 um east of the EGR0 to EGR1 channel    4.6 um
south     ``tcp_rx_*``                                 centred under REO0 to REO3                 9.2 um
south     ``core_rst_n``, ``core_clk``                 middle of the edge                         9.2 um
south     ``tcp_tx_*``                                 centred under ING0 and ING1                9.2 um
west      ``axi_rst_n``, ``ctl_phase``, ``axi_*``      centred                                    6.8 um
east      ``test_mode``, ``scan_en``, ``scan_in``,     centred                                    13.6 um
          ``scan_out``
========= ============================================ ========================================== =========

Each lane clock stands among its lane's data pins, so the capture and launch flops sit with their clock at the pins and the lane trees stay local. Each forwarded clock leaves from a clock inverter beside its lane's data pins.

Power grid
----------

``flow/pdn.tcl`` builds one grid on the supplies VDD and VSS. The SRAM supplies ``vccd1`` and ``vssd1`` join them by global connection.

========= ============= ============ ============ ================================================
layer     direction     width (um)   pitch (um)   role
========= ============= ============ ============ ================================================
met1      horizontal    0.48         2.72         rails along the standard cell rows
met4      vertical      1.60         27.14        straps, cut around the macros
met5      horizontal    1.60         27.20        the chip's straps, and the block's supply pins
========= ============= ============ ============ ================================================

Met5 crosses the macros, and a macro grid joins it by via4 to the vertical met4 sides of each SRAM's own supply ring. Signals stay on met1 to met4 (``MAX_ROUTING_LAYER = met4``). The chip's met5 straps run through the block and feed it at both ends of each strap, which are the power sources of the sign-off configuration. The static drop budget is 3% of the supply on each rail, with 4 mW for each SRAM. These source points follow the outline and are written again when it changes.

Scan chains
-----------

Every flop becomes a scan flop at the floorplan, before the first placement, so the outline and the placement see its size. ``scan_replace`` chooses the flops with a complementary output, which are 12% larger, so ``flow/scan_replace.tcl`` puts back the plain flop wherever that output is unused. ``scan_replace`` makes new instances, which drops every constraint that names the old ones, so the hook reads the constraints again.

``flow/scan_stitch.tcl`` stitches the chains after global placement, by clock domain and by location. The eight core_clk and ctl_clk chains lie in bands along the strip, each running west in the lower half of its band and back east in the upper half, so that both ends sit at the test pins on the east edge. Each lane domain has one chain. No chain ends on the first stage of a synchroniser.

============ ============================ ======================
chain        domain                       scan_in, scan_out bit
============ ============================ ======================
0 to 7       core_clk and ctl_clk         0 to 7
8            fc_rxclk0                    8
9            fc_rxclk1                    9
10           fc_txclk                     10
============ ============================ ======================

Spare cells
-----------

The base layers carry spare cells, so that a functional fix after tape-out can change metal and vias alone. The fixes that this block can need are of a few kinds: a counter or status bit, an enable or next-state term, an inversion, a register, and a buffer on a long net. ``flow/spares.tcl`` inserts the spares in clusters after global placement and the scan stitch, so that they are placed and legalized with the rest of the design before the clock tree, and writes their count by kind and cluster to ``spares.rpt`` in the flow's placement reports.

Each cluster holds the same mix:

============ ===== ========== ==================================================
cell         count area (um2) use
============ ===== ========== ==================================================
nand2_1      2     3.75       enable and next-state terms
nor2_1       2     3.75       enable and next-state terms
nand3_1      1     5.01       three-input terms
nor3_1       1     5.01       three-input terms
a21oi_1      1     5.01       and-or terms of a status or counter bit
o21ai_1      1     5.01       or-and terms
a22oi_1      1     7.51       two-way select of a next state
o22ai_1      1     6.26       or-and terms
xor2_1       1     8.76       counter bit, parity, a controlled inversion
xnor2_1      1     8.76       counter bit, parity, a controlled inversion
mux2_1       1     11.26      select or hold of a register input
inv_2        1     3.75       inversion
inv_4        1     6.26       inversion with drive
buf_2        1     5.00       buffer on a net of moderate length
buf_4        1     7.51       buffer on a long net
sdfrtp_1     1     31.28      register with asynchronous reset
sdfxtp_1     1     26.28      register without reset
conb_1       1     3.75       tie cell of the cluster
============ ===== ========== ==================================================

A cluster holds 19 spares and its tie cell in 161.4 um2. Every register of the block is a scan flop, so the spare flops are scan flops too. With SCE and SCD tied they work as plain flops, and a fixed register that must stay testable is cut into a chain by metal. A register with an enable is made from ``sdfxtp_1`` and ``mux2_1``.

Reach
~~~~~

A fix pays for the wire to a spare and back. At ss, ``nand2_1`` takes 0.22 ns with 5 fF of load and 11.7 ps for each further fF, with 0.3 ns of input slew. At the flow's 0.17 fF per um of met1, a drive-1 spare therefore takes about 2 ps for each um of wire it drives, and the cell that feeds it about as much again, so a spare d um from the logic it joins adds about 0.22 ns plus 4 ps per um of d to the path. The reach is set at 170 um, where this model gives about 0.7 ns of wire and 0.9 ns for a gate added in series.

The model leaves out the spare's own output slew, which reaches 0.55 ns at 170 um. With it, the Liberty tables give these estimates for a gate added in series:

============ ========== ========== ==========
spare        0 um       100 um     170 um
============ ========== ========== ==========
nand2_1      0.12 ns    0.70 ns    1.09 ns
nor2_1       0.24 ns    1.04 ns    1.55 ns
mux2_1       0.65 ns    1.20 ns    1.54 ns
a22oi_1      0.38 ns    1.22 ns    1.78 ns
xnor2_1      0.39 ns    1.27 ns    1.85 ns
============ ========== ========== ==========

On run 33's sign-off extraction, 53 of the 6,811 data and enable pins of the core_clk and ctl_clk registers (0.78%) had less than 1.0 ns of setup slack at ss in func mode, 13 had less than 0.5 ns and 328 (4.8%) less than 2.0 ns. A fix from the farthest cluster therefore fits on about 95% of these pins. On a path with 0.2 ns of slack an added ``nand2_1`` fits only within about 13 um of a cluster, and a spare in place of one of the path's own gates within about 33 um. The reorder path from ``op_insert`` to ``hole_waiting`` (+0.121 ns in release 1.4) is such a path, and a fix there needs the base layers. ``xnor2_1`` drives at most 40 fF at ss, about 237 um of wire. The reach counts to a cluster's middle, and the cell that a fix needs can lie up to about 40 um further.

Place
~~~~~

The clusters are placed by query from the floorplan's regions:

==================== ======== ===============================================================================
region               clusters place
==================== ======== ===============================================================================
south band           70       two rows at a quarter of the band's height (290.68 um) from each edge, 35 columns
north band           68       two rows at a quarter of the band's height (285.58 um) from each edge, 34 columns
channel mouths       14       the middle of each of the seven channels, 10 um into each band
control registers    2        the middle of the control registers (``u_regs``) in each band, at the west end
lane logic           3        the middle of each lane's registers, at its pins on the north edge
==================== ======== ===============================================================================

The columns are spaced so that no point of a band lies more than 160 um from a row of clusters, which leaves 10 um of the reach for legalization. The 157 clusters hold 2,983 spares and 157 tie cells, 3,140 cells in 25,341 um2, which is 0.43% of the core. Run 33's placement came out at 45.88%, so the placed design with its spares is expected at about 46.3%, inside the band of 46% plus or minus 2 points. The cells of a cluster are set down in rows of about 40 um beside its place, and detailed placement legalizes them with the rest.

Hold
~~~~

Every input of a spare, the clock, reset and scan pins of the flops among them, is tied to the LO output of its cluster's own ``conb_1``, so that a metal fix cuts the tie wire at the pin and connects the new net there. Outputs are open. The flops thus never switch. ``sdfrtp_1`` is held in reset and reads 0 in simulation, and ``sdfxtp_1``, which has no reset, stays unknown in a four-state simulation, where its open output reaches nothing. A fix that makes it a register with a defined start puts a reset term on its D input (an ``a21oi_1`` or ``nor2_1`` spare). They are in no scan chain, because the chains are stitched before the spares go in, and in no clock tree, because their clock pins are tied. The gates, tie cells and tie nets are marked dont_touch, so that the flow's repairs neither size, buffer nor remove them. The flops stay free, because a dont_touch flop stops the tree builder, and no repair touches a flop that is on no timing path. ``global_connect`` passes over dont_touch cells, so the script connects the supplies before marking them. The tie cells keep their padding of one site on each side.

A fix takes a spare as follows. It lifts the dont_touch mark from the cells and the tie net that it uses, because the database refuses to connect or disconnect a pin of a marked cell or net, cuts the tie wire at each input it needs, wires the new nets, and marks the tie net again. A spare flop that becomes a register takes the clock leaf of the nearest functional register of its clock and that register's reset net, and is cut into that register's chain beside it, with ``scan_en`` on its scan enable, since the block is fully scanned. The chain list of the scan test and the hand-off views follow the fix. The fix's own sign-off configuration holds the base layers with a ``[frozen]`` table (``keep`` with ``base_layers``) whose start is the released database, and judges the new leaf's clock slew, the hold of the new scan hop at ff and the four-state reset simulation. No such fix has been made, and the flow has no stage for one: the ECO stage of the flow adds, sizes and moves cells and is for use before tape-out.

``scripts/check_floorplan.tcl`` holds the placed design to this plan in CI: 157 clusters, each with exactly the mix above, every spare input on its cluster's tie net and no output on a net, every cell of a cluster within 40 um of the cluster's middle (33.1 um at most on the placement of commit 9589422 in CI), every register within 170 um of a cluster's middle, and the utilization within 44% to 48%. The project's fault ``missing_spare_cluster`` takes one cluster out of the placed database, and the check then fails. ``scripts/check_flow.tcl`` passes over the clock pins of spare flops on their tie net, which the timer reports as unclocked.

Clock trees
-----------

The core_clk pin is at the middle of the south edge. The farthest registers lie about 3 mm east and west of it and up to 1 mm north, some 3.5 mm of wire from the pin. Insertion must stay within 3.5 ns and skew within 0.6 ns at ss_100C_1v60 on the sign-off's extraction (the specification, clock targets). The stock tree builder gave 4.4 to 7.8 ns of latency over this span (run 05), and a trunk of ``clkbuf_16`` with a tree builder's tree below eight taps gave 7.28 ns and 3.34 ns (run 08). On the extracted parasitics of run 08 a ``clkbuf_16`` took 0.38 to 0.49 ns at ss to drive a 500 um trunk segment, and the tree builder's trees below the taps took 1.4 to 1.7 ns in four levels, so neither the cell nor the depth could be kept. Run 24 measured 3.711 ns and 0.766 ns.

Structure
~~~~~~~~~

``flow/clock_trunk.tcl`` builds the core_clk network before the tree builder runs, ``flow/clock_balance.tcl`` equalises it on the placement estimate after, and the ECO stage balances it again on the sign-off's extraction (Balance).

* The trunk is a balanced tree of ``clkinv_16``. Six inverters take every path from the pin to a tap: one at the pin, a pair in the centre channel (one for each half of the strip), one halfway out, a pair in the first branch channels (channels 1 and 5), a pair of risers in each second branch channel (channels 0, 2, 4 and 6, one up the channel to the north band and one to the south band), and at each band node four taps, one for each half of the two macro columns beside the channel. Every path has the same number of stages and the same planned length of horizontal trunk, and the even number of inversions gives the registers the true edge. The 32 taps are all built. Taps 5ne and 7ne have no registers, and the balance skips a branch without leaves.
* The trunk runs 20 um below the macro row, and the band nodes sit in the middle of each band. Its cells are fixed after legalisation and kept from repair once their supply pins are tied, and its nets carry a non-default rule of twice the width and spacing on met1 to met4. Every net the scripts make takes its driver's name with ``_clk``, since the sign-off timing left nets named exactly like an instance without parasitics (run 11).
* Each tap drives one ``clkbuf_16`` for every cluster of up to 24 registers of its half column and band, found by halving the group along its longer side. A register is therefore two stages below the trunk.
* Clock gates and macro clock pins take feeds of their own, so that each can be balanced alone. The macro pins take an inverter on the tap's input (the riser's output, five inversions) and a leaf buffer beside the pin, which keeps the long feed wire off the SRAM's clock pin (run 11 broke the antenna rule there). The leaf is placed at the pin, not at the macro's middle, from where the legaliser once moved it to the far edge of the macro (run 14). The gates add a stage and a buffer of their own, so their feeds branch off earlier: an inverter on the input of the first branch pair (three inversions) for columns 1, 2, 5 and 6, and a buffer on the riser's input (four inversions) elsewhere. Every register, gate and macro pin is thus an even number of inversions from the pin.
* A gate with more than 24 registers drives a ``clkbuf_16`` at the middle of its registers in each band, which drives their leaf buffers. Below a gate a leaf buffer takes at most 12 registers, because a gate's registers spread over several hundred um, and leaves of 24 such registers gave up to 0.2 ns of clock-pin slew at tt against the 150 ps limit (run 11). Below a gate buffer a leaf also spans at most 250 um, since leaves of 12 registers over 450 um still gave 168 ps (run 14). A gate that drives its leaves itself keeps them unbounded, because more leaves on the gate made it 0.3 ns slower (run 13).
* The control registers take core_clk through the control gates at the west end: the ctl_clk gate (``u_clk_rst/u_ctl_clock_gate``), which opens on every other edge in func mode and is held open by test_mode, and the configuration and timestamp gates, which gate core_clk on ``ctl_phase`` and so change only on ctl_clk edges (Control clock). The three gates take a feed of their own from the pin's net: a buffer beside the pin inverter, an inverter in channel 1 and an inverter beside the gates, about 3 mm in all. The buffer keeps the load on the pin's net small, since an inverter there added 38 fF and slowed the root by 0.3 ns (run 13). Every control register is thus one gate below the trunk, as the other gated registers are, in both modes.
* Delay cells (``clkbuf_16`` down to ``clkbuf_2``) sit at the head of a branch, between its trunk node and its first cell, and take the first cell's name with ``_delay_N``. A branch is one tap with its leaves, one macro feed, or one clock gate with its registers. The gate feeds themselves take no delay cells.
* The tree builder runs only on the lane clocks.

Budget
~~~~~~

The figures below are run 24's, measured at ss_100C_1v60 in func mode on its routed layout and the sign-off's extraction of it, with the trunk's routed lengths taken from the same layout. A cell delay runs from the arrival at its input to the arrival at its output, and a wire delay from the driver's output to the next stage's input.

The trunk's two halves were planned alike, but the routed west half is slower at every stage from the halfway inverter on. The west halfway net runs along the south edge of the die, about 225 um below the trunk row, and the west branch nets also carry the long feeds of the column 0 and column 3 gates to the north band.

============================ ============== ============== ============== ============== ============ ============
stage                        west cell, ns  west wire, ns  east cell, ns  east wire, ns  west, um     east, um
============================ ============== ============== ============== ============== ============ ============
core_clk input (pin to root) 0.299                         0.299
pin inverter                 0.278          0.010          0.278          0.010          282          282
centre pair                  0.217          0.032          0.211          0.027          793          856
halfway inverter             0.340          0.086          0.274          0.057          1,263        883
first branch pair            0.442-0.468    0.098-0.131    0.289-0.296    0.038-0.048    1,764-1,839  793-859
riser, south                 0.231-0.279    0.003-0.004    0.190-0.199    0.004-0.007    165-177      178-184
riser, north                 0.318-0.329    0.023-0.025    0.255-0.262    0.020-0.023    623-629      616
riser output, ns             2.033-2.188                   1.673-1.760
============================ ============== ============== ============== ============== ============ ============

The west riser outputs lie 0.36 to 0.44 ns behind their mirror images in the east. About 0.1 ns of that is the halfway stage (0.07 ns in its cell on the longer net, 0.03 ns in the wire), 0.15 to 0.17 ns the first branch inverters, which see 0.40 ns of input slew against 0.28 ns and twice the wire, 0.06 to 0.08 ns their wires, and 0.04 to 0.08 ns the risers, whose input slew is again about twice the east one. Below the riser each branch then has its delay cells, its first cell and its leaves:

======================= ============ =============== =============== =========== ================ ===============
part                    delay cells  delay cells, ns first cell, ns  wire, ns    leaf buffer, ns  registers, ns
======================= ============ =============== =============== =========== ================ ===============
tap, west               1 to 3       0.33-0.75       0.13-0.37       0.00-0.17   0.24-0.56        3.227-3.525
tap, east               1 to 3       0.43-0.87       0.12-0.34       0.00-0.05   0.26-0.45        2.945-3.141
macro feed, west (8)    2 or 3       0.63-0.87       0.14-0.25       0.00-0.27   0.22-0.43        3.229-3.711
macro feed, east (8)    2 to 4       0.66-1.10       0.13-0.27       0.00-0.04   0.21-0.29        2.955-3.142
======================= ============ =============== =============== =========== ================ ===============

The macro feeds of the eight SRAMs, each pin a branch of its own:

============= ============== ============ =========== ================ =========== ========= ==============
feed          delay cells    delay, ns    feed, ns    feed wire, ns    leaf, ns    pin, ns   without cells
============= ============== ============ =========== ================ =========== ========= ==============
macro_0s      2, 2, 2        0.727        0.248       0.036 (928 um)   0.271       3.318     2.591
macro_0n      2, 2, 2        0.784        0.167       0.002            0.222       3.319     2.536
macro_1s      16, 16, 2      0.869        0.173       0.003            0.221       3.302     2.433
macro_1n      16, 4          0.653        0.172       0.016 (820 um)   0.244       3.229     2.576
macro_2s      16, 2          0.647        0.224       0.268 (1,278 um) 0.428       3.711     3.064
macro_2n      2, 2, 2        0.786        0.188       0.004            0.229       3.419     2.633
macro_3s      16, 16, 4      0.874        0.137       0.003            0.215       3.374     2.500
macro_3n      8, 4           0.634        0.207       0.043 (959 um)   0.278       3.374     2.740
macro_4s      16, 16, 16, 4  1.096        0.126       0.003            0.214       3.142     2.047
macro_4n      16, 2          0.659        0.270       0.036 (1,186 um) 0.285       3.032     2.374
macro_5s      16, 16, 2      0.864        0.248       0.022 (831 um)   0.265       3.105     2.241
macro_5n      16, 16, 2      0.905        0.175       0.003            0.222       3.087     2.181
macro_6s      16, 16, 16, 4  1.090        0.127       0.003            0.213       3.109     2.019
macro_6n      16, 2          0.660        0.251       0.020 (907 um)   0.264       2.955     2.296
macro_7s      16, 16, 2      0.857        0.222       0.015 (843 um)   0.248       3.020     2.163
macro_7n      16, 16, 2      0.907        0.168       0.003            0.220       3.058     2.151
============= ============== ============ =========== ================ =========== ========= ==============

A feed sits at its riser, so a pin on the far side of its macro is reached over 800 to 1,300 um of wire. On macro_2s that wire took 0.268 ns and slowed the leaf to 0.428 ns, and the pin (``u_reorder/u_bank1_lo/u_macro/clk0``) was the latest core_clk sink of run 24, although its branch could be 0.65 ns earlier without its delay cells.

The gated branches take their feed from the trunk, a gate (``sdlclkp_4``), a gate buffer where the gate has more than 24 registers, and leaves. The egress queue, counter and encap record gates have no delay cells:

============================ =============== ============== =========== =========== =========== ============ ==============
gate                         feed, ns        delay cells    gate, ns    buffer, ns  leaf, ns    registers    without cells
============================ =============== ============== =========== =========== =========== ============ ==============
reorder table entry 2        1.263 to 1.668  2, 16: 0.549   0.390       0.446       0.36-0.43   3.480-3.556  3.007
egress queue 7               1.828 to 2.453  none           0.525       none        0.352       3.366-3.370  3.370
egress queue, all 16         1.828 to 2.453  none           0.48-0.53   none        0.32-0.38   3.305-3.374  3.374
encap record 1               1.156 to 1.391  none           0.654       0.644       0.44-0.46   3.172-3.220  3.220
encap record, all 16         1.156 to 1.391  none           0.58-0.67   0.62-0.67   0.42-0.50   3.037-3.236  3.236
register counter 3           1.809 to 2.385  none           0.513       none        0.31-0.33   3.240-3.254  3.254
register counter, all 8      1.809 to 2.385  none           0.49-0.51   none        0.30-0.33   3.211-3.254  3.254
============================ =============== ============== =========== =========== =========== ============ ==============

The feed column gives the arrival at the feed's input and output. The reorder table feed (``core_clk_gates_2s``) is an inverter on the west halfway net, the egress queue feed (``core_clk_gates_3s``) a ``clkbuf_16`` on the branch net of channel 1, whose cell alone takes 0.624 ns with 0.48 ns of input slew, the counter feed (``core_clk_gates_0n``) a ``clkbuf_16`` on the other west branch net, and the encap record feed (``core_clk_gates_6s``) an inverter on the east halfway net. On run 24's extraction before the ECO stage the egress queue registers lay at 3.282 to 3.379 ns.

Control clock
~~~~~~~~~~~~~

ctl_clk is core_clk gated open in every other cycle. The gate (``sdlclkp_4``) latches ``ctl_phase`` while core_clk is low and passes the edge that ends a cycle with ``ctl_phase`` high, so ctl_clk rises on the same core_clk edges as the divided clock did, and is high for half a core_clk period. test_mode holds the gate open in shift mode. The constraints define ctl_clk on the gate's output with the edges 1, 2 and 5 of core_clk, and OpenSTA then stops core_clk there, so the control registers are ctl_clk sinks in func mode and core_clk sinks in shift mode, on the same wires and cells in both. The configuration bank and the timestamp had gates of their own on ctl_clk, two gates below the trunk. Their gates now take core_clk with ``ctl_phase`` in the enable, which keeps every update on a ctl_clk edge and every path from the AXI4-Lite registers to them one core_clk period long, as the event counters already had.

Run 27 had the divider and the test multiplexer instead. Its control branch at ss on the sign-off's extraction:

================================== ============== ============== ==========================================
part                               func, ns       shift, ns      note
================================== ============== ============== ==========================================
stem buffer output                 0.929          0.929          1,798 um to the repeater
repeater, control feed inverter    1.150, 1.709   1.150, 1.709   1,868 um to the west end
divider feed, 4 delay cells        3.069                         at the divider's clock pin
divider, clock to output           3.758                         0.689 ns
multiplexer output                 4.430          2.356          0.672 ns from A0, 0.647 ns from A1
ctl_clk buffer output              5.066          2.992          0.63 ns, one net over both bands
ctl_clk registers, ungated         5.450-5.566    3.375-3.492    leaves with delay cells
configuration gate, registers      4.938, 5.696   2.864, 3.622   gate on the multiplexer, gate buffer
timestamp gate, registers          5.047, 5.886   2.973, 3.812   gate on the multiplexer, gate buffer
================================== ============== ============== ==========================================

In func mode the ctl_clk registers lay 1.97 to 2.40 ns after the latest core_clk register (3.484 ns), and 362 hold cells of 3,804 um2 sat on the paths from core_clk to ctl_clk. In shift mode the control registers reached 3.812 ns with 0.815 ns of skew, past both targets.

Two structures were weighed against these figures:

* The divider and the multiplexer fed ahead of the trunk. The feed reaches the west end at 1.709 ns, and the divider and the multiplexer add 1.36 ns in func mode, so the multiplexer's output could not come before about 3.07 ns, and a tree to the registers (0.6 to 1.0 ns above) would end at 3.7 to 4.1 ns. In shift mode the same registers would arrive without the divider, 0.69 ns earlier, so no single feed balances both modes, and a delay matched to the divider's clock to output at ss is off at ff. The structure is not taken.
* A gate in place of the divider and the multiplexer, and the configuration and timestamp gates on core_clk. The path is the same in both modes, and it is the path of any gated branch: feed, gate, gate buffer and leaf. From the measured stages above (gate 0.50 to 0.61 ns, gate buffer 0.42 to 0.48 ns, leaf 0.35 to 0.38 ns) the three control gates' registers come out at about 3.0 to 3.15 ns in both modes, ahead of the core_clk window, where the balance can delay them like any other branch. The structure is taken.

The planned budget of the control registers, at ss on run 27's stages:

================================== ============== ================================================
part                               arrival, ns    source of the figure
================================== ============== ================================================
control feed output                1.71           run 27
ctl_clk gate output                2.26           two band buffers on its net, as the gates above
band buffer output                 2.61-2.66      the north buffer about 500 um from the gate
ctl_clk registers                  2.99-3.04      leaf of up to 12 registers
configuration registers            2.98           gate 0.50, gate buffer 0.42, leaf 0.35
timestamp registers                3.15           gate 0.61, gate buffer 0.48, leaf 0.35
core_clk window after the balance  3.11-3.46      run 24's layout (Balance)
================================== ============== ================================================

The control gates therefore lie about 0.1 to 0.45 ns ahead of the window and take delay cells at their clock inputs from the balance, and the insertion and skew targets hold in both modes with the room that the core_clk branches have. In func mode the ctl_clk registers then lie inside the core_clk registers' window, and the union of the two within 0.6 ns is the goal that the clock check judges. A path between the two clocks still carries more hold pessimism than one between neighbouring core_clk registers, because the control feed leaves the trunk at the pin's net: the two clock paths share about 0.3 ns, against about 2.1 ns for two west core_clk registers below one riser, so the 5% derates leave about 0.3 ns of hold pessimism at ss against 0.12 ns. ``scripts/crossing_hold.tcl`` counts the hold cells that these paths take. The AXI4-Lite budgets count from ctl_clk's mean arrival at its registers, so the earlier ctl_clk leaves their slack about where it was, while ``ctl_phase`` stays a core_clk output.

Run 30 built this structure and measured it on the sign-off's extraction at ss (``scripts/control_branch.tcl``), with the same figures in both modes: control feed 1.827 ns, ctl_clk gate output 3.300 ns, band buffers 4.187 and 4.248 ns, ctl_clk registers 4.496 to 4.567 ns, configuration registers 3.881 to 3.900 ns and timestamp registers 4.005 to 4.027 ns, the last two behind four delay cells each. The gate took 1.47 ns instead of the planned 0.5 to 0.6 ns, because placement left it beside the south band buffer and it drives both band buffers, 540 um apart, over 0.35 pF. The ctl_clk registers then lay 0.087 ns after the latest core_clk register (run 27: 1.965 ns), but the core_clk tree itself was late by about 1 ns in columns 2 and 3 north, where riser 2n detoured 740 um east before climbing its macro channel (run 30 record, whose trial shows the detour even with the egress queue gates' north feed moved off the branch net). The gate needs a buffer of its own beside it or a place between its band buffers, and the riser's detour needs its cause found, before the targets can hold in either mode.

Run 31a (record of run 31) took three corrections of that build. A ``clkbuf_16`` beside the ctl_clk gate drives both band buffers, so the gate drives one input. met4's global routing adjustment of 0 lets the first global route find riser 2n a straight path up its channel (with 0.15 the route overflowed by 194 tracks before the stage's repairs and the riser took the next channel, 740 um east, and kept that detour through the incremental routes). The flow's two-corner repairs leave hold from core_clk to ctl_clk to the ECO stage's one-corner sessions. On the first extraction of run 31a the ctl_clk registers lay at 3.251 to 3.322 ns, inside the core_clk window, and after the ECO stage's balance at 3.247 to 3.318 ns against core_clk branches at 3.220 to 3.549 ns. The control branch no longer sets the insertion. The west half of the trunk does: its half and branch nets leave the trunk row, where a third wide-rule net, the control feed's stem net, runs beside them, and dip 180 to 250 um south, which makes the west branch inverters 0.2 ns later than the east ones. Tap 2sw, whose delay cell hangs on the riser net and is not edited by the balance, ends at 3.549 ns. Global routes of run 31a's tree database kept the west trunk in its row with met3's adjustment at 0 or with the control repeater 12 rows below the trunk row. In the stage's own routes, which come after its repeaters, met3's adjustment alone still sent the west half net 220 um south (run 32a); with the repeater 13 rows below the trunk row as well, the stem reaches it along the core's south edge and up the first branch channel, the west trunk stays in its row, and the west branch inverters switch 0.08 ns after the east ones (run 32b, record of run 32). The repeater's move changed the control branch by 6 ps on the estimate. On run 32b's sign-off extraction the ctl_clk registers lay at 3.259 to 3.310 ns and the core_clk registers and SRAM clock pins at 3.014 to 3.412 ns in both modes, within 3.5 ns of insertion and 0.6 ns of skew, with one hold cell on the paths between the two clocks. Run 33, ``make signoff`` from a clean checkout of the same flow (release 1.4), gave the same figures (record of run 33).

The latest and the earliest core_clk sinks of run 24 take these paths:

==================================== =============================== =============================== ===========
part                                 latest, bank 1 low clk0, ns     earliest, transmit FIFO, ns     difference
==================================== =============================== =============================== ===========
pin, root inverter                   0.587                           0.587                           0
centre pair                          0.217 + 0.032                   0.211 + 0.027                   +0.011
halfway inverter                     0.340 + 0.086                   0.274 + 0.056                   +0.096
first branch inverter                0.468 + 0.131                   0.296 + 0.048                   +0.255
riser                                0.279 + 0.004                   0.262 + 0.022                   -0.001
delay cells                          0.647 (16, 2)                   0.430 (2)                       +0.217
feed inverter or tap                 0.224 + 0.268                   0.340 + 0.015                   +0.137
leaf buffer                          0.428                           0.377                           +0.051
total                                3.711                           2.945                           0.766
==================================== =============================== =============================== ===========

Of run 24's 0.766 ns of skew, 0.36 ns is the west half of the trunk, 0.22 ns the delay cells that the balance on the placement estimate put on the wrong branches, and 0.19 ns the long feed wire and slow leaf of macro_2s. Of its 3.711 ns of insertion, the trunk to the riser output takes 2.140 ns, the delay cells 0.647 ns, and the feed inverter, its 1,278 um wire and the leaf the remaining 0.924 ns.

The balance can only delay a branch. A branch without delay cells is therefore as early as it can be, and the latest such branch sets the lowest insertion that the structure reaches:

===================================== =================== ===================================
branch                                registers, ns       cause
===================================== =================== ===================================
egress queue gates                    3.305-3.374         feed a buffer on a west branch net
register counter gates                3.211-3.254         feed a buffer on a west branch net
encap record gates                    3.037-3.236         gate and gate buffer, 1.3 ns
taps, macro feeds, reorder gates      3.17 at most        with their delay cells removed
===================================== =================== ===================================

The balanced tree therefore cannot reach 3.3 ns on this structure. Its latest branch without delay cells, the egress queue gates, lies at 3.37 to 3.38 ns on run 24's extraction before and after the ECO stage, so the lowest insertion is about 3.38 ns, 0.12 ns under the requirement. A skew of 0.45 ns is in reach, because every other branch can be delayed and no branch spreads by more than 0.25 ns within itself. Two changes were considered to bring 3.3 ns within reach:

* The feeds of the centre columns 3 and 4 taken one stage earlier, as an inverter on the halfway inverter's output beside it. Their input would arrive at about 1.2 ns instead of 1.83 ns, so the egress queue registers would move about 0.7 ns earlier and take delay cells like any other branch. This was built in the trial of run 25 from run 24's placement. The queue gates then took five delay cells each, and the two feed inputs loaded the west halfway net next to its driver, whose output came 0.062 ns later (1.238 ns against 1.176 ns) and the first branch inputs 0.053 ns later. The reorder table gates 6 and 7, without delay cells, then lay at 3.36 to 3.37 ns, so the latest fixed branch moved by 0.01 ns. The change is not taken.
* The west halfway net routed along the trunk row. Routed like the east half, it would save about 0.07 ns on the halfway inverter and 0.03 ns on its wire, and its lower output slew would speed the first branch inverters, about 0.1 ns on every west branch in all. This needs the trunk's wires drawn by the flow before global routing, which is not done.

The trunk wires are instead kept as the flow's router laid them through the ECO stage (ECO route below), so that the trunk which the balance measures is the trunk that sign-off times. For the same reason the balance leaves every delay cell whose input is a trunk net as it is (Balance), and taps 3ne and 2sw, whose only delay cell is such a cell, then lie at 3.46 ns on run 24's extraction. The balance window therefore ends at about 3.46 ns on run 24's layout, which leaves 0.04 ns of insertion for the route and extraction after the step, not the 0.2 ns that a balanced tree at 3.3 ns would leave. The reserve is small because the route after the step changes no clock wire but the short nets of the delay cells that the balance changed.

Balance
~~~~~~~

Insertion and skew are taken as the clock check takes them: the latest and the earliest arrival at a register or SRAM clock pin at ss on the sign-off's extraction, with the constraints' derates of 5% late and early on cells and wires and twice that on the SRAM, measured from the rising edge at the core_clk pin. Gates are not sinks. In func mode the ctl_clk registers are judged with them, at the same targets (Control clock).

The flow's balance step runs after the tree builder on the placement estimate. It measures the earliest and latest clock arrival at the leaves of each branch at ss, with test_mode held at 1 so that the ctl_clk gate is open as in shift mode, and adds ``clkbuf_16`` cells at the head of every branch short of the latest middle, resized down to ``clkbuf_2`` to fill the steps between whole cells. The estimate takes each trunk segment as a straight wire with the same resistance and capacitance per um everywhere, so on extraction the east branches lie early and the west branches late (above). The flow's step therefore gives every branch its delay cells on the estimate, and the ECO stage corrects them on extraction.

The ECO stage's slow session balances the branches on the sign-off's extraction, before its timing repair (``flow/eco_clock.tcl``, called from ``flow/eco.tcl``). Every branch is measured at ss with core_clk alone and the constraints' derates: each tap's registers, each gate's registers, the control gates' among them with test_mode held at 1, and each macro feed. The control gates' registers take the same edge through the same cells in func mode, so one window serves both modes. It ends at 3.40 ns and spans 0.35 ns back from the latest branch without a delay cell that the balance may take out, or back from 3.40 ns where no such branch lies later, and it keeps at least 0.2 ns. A branch that the balance cannot make earlier may therefore lie past the window's end, but no other branch is let follow it there (FLW-0946 warns of it).

ctl_clk itself stays out of the balance session, because the timer crashed in ``Genclks::copyGenClkSrcPaths`` when the netlist was edited with run 25's divided clock loaded (trials of run 25). On run 27's routed layout the divided clock went stale instead: a delay cell added at the divider's clock input left the ctl_clk registers at 5.726 ns before and after, so the timer kept the source path from before the edit. With ctl_clk generated on the gate, the same edit at the gate's clock input moved them from 3.692 to 3.904 ns on run 28's placement estimate, and no crash came. The balance still times core_clk alone, through the gate, which gives the control registers the same arrival as ctl_clk. After the edits the func constraints are loaded into a cleared timer, which builds the generated clock afresh, the step writes the ctl_clk and core_clk register ranges to its report, and it warns (FLW-0949) when the ctl_clk registers lie more than 0.05 ns outside the window.

The core_clk window ends at least 0.1 ns under the requirement where the branches allow it. It spans 0.35 ns rather than the 0.45 ns that the skew target allows, because setup paths between branches pay for their distance. With 0.45 ns the reorder path from ``op_insert`` to ``hole_waiting``, launched at 3.40 ns and captured at 3.00 ns, kept 0.02 ns of setup, while with 0.25 ns branches that lie between two cell steps were put on either side of the window in turn (trials of run 25).

A branch outside its window is corrected at its head only, by one edit a pass. A delay cell whose input is a trunk net with the wide rule is never changed, and no cell is added on such a net, because that gives the trunk net a new pin and a route of its own: rerouted so, a riser net went from 0.110 to 0.400 pF and its branch from 3.46 to 3.93 ns, and the data paths beside it lost 0.4 ns of setup (trials of run 25). The edits are:

* one of its delay cells is resized among ``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4`` and ``clkbuf_2``, which keeps its wires;
* its last delay cell is removed;
* a delay cell is added next to its first cell.

The edit chosen is the one that leaves the branch least outside its window, a late miss counting double because the insertion has less room than the skew, and of those the one nearest the window's middle. A resize is tried on the timer. A removed cell takes its measured delay with it, and an added cell is expected to take what the branch's last cell takes at that size. Cells are never added or removed on trial, because the timer misread a branch that had been rewired and put back by 0.07 ns. Every edit of a pass is chosen before any is made, the new cells are then legalized around the others, the nets they rewired lose their wires and are estimated from their global routes, and the branches are measured again, for at most four passes. A rewired clock net keeps its extraction in that estimate, since its new pin lies beside the old one, and the global-route estimate of a long clock net ran 0.1 to 0.3 ns slow. The extraction is read with the new pin in the old one's place: every clock pin that an edit moves (the input that an added cell now drives, a removed cell's input, a register clock pin behind a capture delay stage) is kept with its new pin and its extracted net, and the session writes the extraction again with the pin renamed and a name map entry for a new cell (``moved_spef``), so that the displaced pin does not stay on the net as a load. The fast session reads the slow session's moved pins from ``build/flow/eco/moved_clock_pins.tcl``. Undoing run 38's balance edits on its signed-off layout and predicting its branches before its ECO this way came within 0.05 ns of their measure, 0.01 ns on average, against 0.16 ns and 0.04 ns with the extraction read unchanged; the largest errors lay on nets that its ECO route had routed again. A branch never takes the inverse of its last edit, because a branch between two cell steps otherwise gains and loses a cell in turn. The step writes every branch before and after, with its register range and delay cells, and every edit with its expected range, to ``build/flow/eco/clock_balance.rpt``. It warns (FLW-0946) when a core_clk branch without delay cells lies past 3.40 ns, and lists the branches still outside their window after the last pass (FLW-0947). The clock check then judges the result on the extraction after the ECO route.

The ECO stage's later setup move, which delays a capture register's clock through ``clkbuf_1`` stages (Timing repair), is capped at 3.46 ns, past the latest core_clk register as the balance leaves it where that is earlier, and never past it where a branch that the balance cannot edit lies later; that leaves 0.04 ns of insertion for the new route of the rewired clock nets.

ECO route
~~~~~~~~~

When the ECO stage has changed a cell, only the nets that its edits rewired are routed again, so that a late fix changes only the wires it needs. The slow and fast sessions take the wire of every net with a changed pin, or with a pin on a new, moved or resized cell, and give it an incremental global route. The route step then routes the nets without wires from those global routes, round every other wire:

========================== ================================================================================
nets                       wires in the route step
========================== ================================================================================
rewired by an edit         routed again from their global routes
clock nets                 kept, encoded again as fixed, so that the router neither rips up nor reroutes them
trunk nets (wide rule)     kept through ``flow/trunk_wires.tcl``
every other signal net     kept as routed, so that the router may still move one that blocks a new cell's pin
========================== ================================================================================

Kept but not fixed, 141 clock nets were rerouted (record of run 19), so the clock nets stay fixed. The signal nets are not fixed, because a new cell can land under a kept met1 wire that blocks its pins, and only the router can move that wire. ``flow/route_compare.py`` compares every net's DEF routing before and after the step and writes ``route_compare.rpt``: the nets routed again, the kept nets that the router moved, and any kept net that lost its wire, which stops the stage. The sign-off configuration's ``[frozen]`` table, with the routed database before the stage (``5_route_before_eco.odb``) as its start, counts the nets whose wires differ from the flow's route (``nets_rerouted``) and holds the ports, pins, outline and logic to that start.

The detailed router reads a wire back from the database without its non-default rule, so the 0.6 um trunk wires read as 0.3 um wires whose jogs and pin stubs drew spacing markers that no iteration cleared (1,157 markers on run 24's routed layout, 907 of them at met3 jogs). ``keep_trunk`` marks each trunk wire fixed, so the router neither checks nor rewrites it, and lays a patch of its true outline over each wide segment, so that other nets keep their spacing to the real shapes. ``restore_trunk`` puts the wire back unchanged after the route. A trunk net whose pins the balance changed has no wire left and is routed again with the wide rule, in the same session, which reads it right.

A net routed round kept wires can take a detour. In the trial of run 25 such a route ended with no violation, but a reorder net that the setup repair had rebuffered reached 0.75 ns of slew and the worst setup path fell from +0.10 ns in the session to -0.31 ns at sign-off, with a trunk edit that the balance no longer makes. The route step therefore extracts its own layout with the flow's extraction rules, two check sessions time it at ss and ff in both modes, and ``scripts/check_clocks.tcl`` judges its clocks in both modes on that extraction. A setup, hold, slew, capacitance or clock miss there, or a route that ends with violations, sends the stage to its fallback: every signal net loses its wire and is routed again from its global routes (``ECO_ROUTE=full``), as the stage did up to release 1.4, with the clock and trunk wires kept as above. ``build/flow/eco/route_kind`` names the route that the stage kept, and the make log gives its time. The fallback's result goes on to sign-off whatever its own check says, since sign-off judges it. The flow's extraction reads the clocks faster than the sign-off's: on run 34's incremental route it gave 3.294 ns of core_clk insertion, where the sign-off's extraction of run 33's full route, with the same clock wires, gave 3.412 ns, so the clock check of the route step catches a gross detour, not a loss of a few ps.

A route that ends with markers first takes up to two corrections: the signal nets that the markers name lose their wires too and are routed again round the rest. On run 35's layout neither closed it (Incremental route on run 35). The ECO stage then kept its full route, as in release 1.4.

Two weaknesses remain. The trunk's kept wires hold only the default spacing of 0.3 um to the wires routed beside them, not their rule's 0.6 um, and each um of new neighbour adds about 0.05 fF to the trunk, so about 400 um of it would take the 0.02 ns of insertion that the capture clock bound leaves (an estimate). The fallback routes from the same global routes as the incremental route, so a detour round the macro row that the stage's global route chose survives it. The antenna repair after the route runs up to three rounds without a ratio margin, and a kept clock wire that the repair takes is put back before the next route (record of run 19).

Incremental route on run 35
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 35's layout the slow session changed 50 cells and the fast one none, and the route step found 160 nets without wires. After one restart for a new cell's pin without access (``u_reorder/read1_valid``, DRT-1231), the route went 1,979, 928 and 916 violations and then stayed at 779 for 60 iterations: 672 shorts, 106 spacing markers and one cut short, 339 of them on met1, 175 on met2, 190 on met3 and 74 on met4. The markers named 336 signal nets with wires, 27 clock nets and both supplies. Only 62 of them lay within 5 um of the 52 changed cells. They follow released nets, most of them repeater nets of the flow, such as ``net13419``, which runs down the west end gap on met4 at x 40 um and shorts against kept control nets, and others that short against the supply vias on met3. Both corrections released the 336 signal nets and routed them again, and both ended at the same 779 markers, so the stage fell back to its full route. A released net keeps to the global route that the ECO sessions gave it, and that route crossed routing cells where the kept wires and the supply vias leave it no track. A new global route of the released nets in the route step, with the kept wires as blockages, was not tried.

Lane clocks
~~~~~~~~~~~

The lane clocks fc_rxclk0, fc_rxclk1 and fc_txclk get small trees beside their pins from the tree builder.

The tree builder finds no net whose name holds an escaped bracket, and names its buffers after their net, so a hierarchy separator in the net name gives buffer names that parasitics readers fail to match. The scripts therefore give every net they build or list a flat name.

Timing repair
~~~~~~~~~~~~~

After the tree the flow reads the constraints again, so that the port budgets count from the clock arrival on the built tree, and repairs setup and hold in func mode at ss and ff. It then clears the timer, reads the shift constraints alone and repairs hold again, because in shift mode the AXI4-Lite inputs count from core_clk's mean arrival, and reads the func constraints again for the later stages. A session of its own (``flow/timing_repair.tcl``) then repairs setup once more at ss under the func constraints as sign-off reads them, test_mode and scan_en held low, with a margin of 0.3 ns. The flow's sessions load both corners and leave test_mode and scan_en free, and there the worst reorder path read -1.93 ns where sign-off read -0.21 ns (run 15), so their repair spent its moves on paths that sign-off meets; the margin covers the 0.31 ns by which run 15's worst reorder path fell from placement parasitics to sign-off's extraction (record of run 16). The shift pass leaves the FC receive capture paths alone, because their shift-mode minimum input delay of 0 lies 2.5 ns below the func window's; on run 12 it put 0.5 ns of hold delay on 17 of lane 1's 18 bits and spread the lane's capture by 1.1 ns, while their shift hold was met by 0.09 ns at ff without it. Before global routing, nets longer than 500 um take repeaters, since a net across the macro row, routed round the macros, took 42 antenna diodes at its far end and missed the slew limit on them (run 12). After global routing the repair keeps a margin of 20% under the slew and capacitance limits, and after antenna repair slew and capacitance are repaired again on global-route parasitics, because the diodes load the nets they protect and only the global routes show the detours round the macro row (run 15: a net of 470 um between its pins routed 2,039 um long). A placement estimate comes first, because the diodes leave nets that the global-route estimate does not clear, and on them the repair stopped with EST-0104 (runs 11 and 15).

After the first extraction ``make signoff`` runs the ECO stage (``flow/eco.tcl``, ``make eco``) on the routed layout. Its slow session first balances the clock branches (Balance). It times the layout one corner a session, ss and ff, in both modes, on the sign-off's extraction, with the data nets that an edit rewired on their global routes, and repairs only a mode that misses: slew, capacitance and setup at ss, with a setup margin of 0.2 ns, and hold at both corners, the receive capture paths left out of the shift pass as above. The slow session also repairs setup below the route allowance of 0.3 ns when nothing misses, since the balance can leave the worst path just above zero, where the route after the stage took it below (trial of run 25). With the branches balanced, a margin of 0.2 ns left the worst path at +0.18 ns in the session and 0.3 ns left it at +0.11 ns (run 26), so the margin is 0.2 ns. New cells are legalized around the others with the tie-cell padding. When a cell changed, the nets that the edits rewired are routed again round every other wire, and a route that does not close falls back to a route of every signal net (ECO route). Either route takes up to three rounds of antenna repair without a ratio margin, and the finish and the extraction then run again. Up to release 1.4 the stage routed every signal net again, because routing round the kept wires had left violations that stopped falling (runs 10 and 16). The clock nets keep their wires, encoded again as fixed so that the router leaves them as the flow routed them, and a kept wire that the antenna repair takes is put back before the next route: on run 17's layout, the stage's route of every clock net opened one antenna and one clock slew item (record of run 18), and kept but not fixed, 141 clock nets were rerouted and the same antenna item came back (record of run 19). In run 20 this route kept all 759 clock nets as the flow routed them and closed both clock items, and one reorder setup endpoint ended at -0.061 ns, which the ECO's session had read at +0.114 ns (record of run 20). Until run 24 the trunk nets with the wide rule were routed again too, because read back in a new session their wires drew spacing markers that the router could not clear (records of runs 16, 18 and 19). They now keep their wires through ``keep_trunk`` (ECO route).

The setup repair has no move on the registers themselves. On run 20's layout it stopped at about +0.10 ns on the reorder path from ``op_insert`` to ``hole_waiting``, and the route and extraction after the stage took 0.15 to 0.19 ns from that path (runs 18, 20 and 21). Endpoints left below 0.3 ns after the repair therefore get two more moves in the slow session. The register that launches the path is sized up where the endpoint gains and the worst slack does not fall. The register that captures it takes its clock later through ``clkbuf_1`` stages at its clock pin (0.16 ns each at ss), at most three, while its own setup paths and the hold of its other pins keep 0.5 ns of room and its clock arrives no later than the latest register of its clock, or for core_clk no later than 3.48 ns, a stage judged there at its measured 0.16 ns. With the latest register as the bound, the balanced tree left the capture register of the worst path at 3.314 ns against a latest register of 3.463 ns, so it could take no stage, and the path, +0.18 ns in the session, missed by 0.0001 ns at sign-off (run 26). The 0.02 ns left to 3.5 ns covers the route, which keeps every clock wire but the leaf nets that an edit rewired, such as the clock pin net of a resized launch register or of a capture register that took a stage. The route step's clock check on its own extraction measures them. Registers on port paths keep the tree's arrival, which the port budgets count from, and the hold passes that follow repair what the later clocks take at ff. The clock leaf nets that an edit rewired are routed again with the signal nets. In run 22 the step sized up two launch registers and gave six capture registers one stage each, and the endpoint ended at +0.117 ns on the sign-off's extraction (record of run 22); run 24, from a clean checkout, repeated it and ended in SIGNOFF PASS.
