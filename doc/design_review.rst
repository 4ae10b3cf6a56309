Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each fault found is listed with the case that shows it, its severity, the fix taken into the specification, and the test or run that covers it. Rows R1 to R12 come from the first review of the plan, and rows S1 to S5 from a second one. Later sections review parts of the floorplan document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - high
     - Forwarding whole rows made a word at sequence 7 mod 8 carrying a frame at 3 mod 8 reach the egress buffer at edge 8, one cycle late.
     - Each rotated word is forwarded as two rows with byte valids, partial rows are merged in the read stage and hunter window, and the egress buffer is written with byte masks. The macros write 4 bytes under one address, so the egress buffer holds the row that a word starts in a tail register until the row is complete.
     - in-order latency test over every sequence and frame offset modulo 8, 7/3 and 0/4 among them
   * - R2
     - high
     - Cut-through started a maximum frame after its first segment, and the FC port ran dry 4.9 us later while the second segment was still missing.
     - A frame starts on the FC port only when all of it is in the egress buffer.
     - bench runs with a frame split by a hole that times out and with a late second segment
   * - R3
     - medium
     - A sustained run filled the egress buffer after three frames and could not give 272 cycles a frame. No rule stalled tcp_rx on a full egress buffer.
     - rx_frame_cycles is measured on one maximum in-order frame from empty buffers, a full egress buffer stops the reorder read side, and the sustained rate is a figure of its own.
     - workload figures rx_frame_cycles and decap_cycles_per_frame
   * - R4
     - medium
     - An out-of-order segment at byte offset 2 behind another segment's partial last row needed two writes to one macro in one cycle.
     - tcp_rx_ready may drop for one cycle at such a discontinuity only, and it is a register output.
     - bench run with back-to-back misaligned out-of-order segments
   * - R5
     - high
     - core_rst_n alone stopped ctl_clk while AXI4-Lite stayed live, so a handshake was lost or a response repeated.
     - ctl_phase, and with it the ctl_clk gate (the divider until release 1.3), is reset by axi_rst_n only, and ctl_clk runs through a core reset.
     - bench run with core_rst_n during AXI4-Lite traffic and an access in the first cycle after release
   * - R6
     - high
     - core_rst_n alone cleared a transmit FIFO's write pointer from 6 while its read side ran, and the reader counted 11 entries in 8.
     - A reset of either side of a lane FIFO is applied to both sides, each through its own synchroniser. A frame cut off on the FC port ends with an invalid EOF.
     - bench run with each reset alone in every cycle of a FIFO transfer, at minimum length
   * - R7
     - high
     - core_rst_n cleared the delivery pointer to 0, so a stream at sequence 0x9000_0000 was taken as old for 1.88 GB.
     - After a core reset the delivery pointer is loaded from a synchronise transfer, or else from the first accepted data word.
     - bench run with core_rst_n in mid-stream and traffic resuming at an arbitrary sequence number
   * - R8
     - high
     - Nine back-to-back maximum frames filled both buffers, and the next in-order word was skipped as beyond the window.
     - tcp_rx_ready falls when the window is full and delivery is not waiting at a hole. A hole is skipped only while delivery waits at it.
     - workload with no frame lost, and a full-window run with a hole
   * - R9
     - high
     - One macro row fits a 46% 6:1 outline only while the standard cells with taps take at least 0.33 mm2, and 12 um end gaps left side pins without tapped rows for their drivers.
     - Channels and end gaps are derived from the measured area in the floorplan document. A shortfall is reported, and the table is never sized up to fill area.
     - floorplan derivation and the floorplan check in CI
   * - R10
     - medium
     - The plan put every port 1 pin on the top edge, but the LEF puts addr1[2:6] and csb1 on the east side and addr1[7:8] on the bottom edge.
     - The floorplan follows the LEF's pin map, counts each channel's nets against its tracks and reserves sites for the side-pin drivers.
     - channel net count in the floorplan document, congestion map at global route
   * - R11
     - medium
     - The forwarded-clock window was given as 1.91 ns each way, without the setup uncertainty.
     - The window is 1.35 ns late to 1.86 ns early.
     - fc_tx output timing at both corners
   * - R12
     - medium
     - cells = 74000 in the limits lets the size check accept up to 111,000 synthesized cells.
     - Not changed. The synthesized count moves by up to half with synthesis settings, so the ceiling is twice the estimate. The estimate of 37,000 is held by the table size and reported against the target.
     - cell count at each synthesis in the run table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - S1
     - high
     - The first 1,000 bytes of a frame were written to the egress buffer, the rest was skipped as a hole, and the fragment could never start, so the egress buffer filled and tcp_rx stopped until a reset.
     - A frame that a skip or a synchronise transfer cuts short is removed. The egress write pointer returns to its start row, and the frame is counted in DEC_CUT.
     - bench run with a frame split by a hole that times out, decapsulator unit test of a skip inside a frame
   * - S2
     - high
     - With the table full and delivery not at a hole, an isolated segment was accepted without an entry and later skipped, although TCP had delivered it.
     - A transfer that needs an entry while the table is full, or lies beyond the window, waits in the input and skid registers with tcp_rx_ready low until an entry frees or delivery reaches a hole that it may skip.
     - bench runs with a full table and a full window, reorder unit test, message model
   * - S3
     - high
     - axi_rst_n asserted just before a core_clk edge cleared the registers asynchronously while core logic read the hole timeout, which could be taken as a mix of old and reset bits.
     - Every reset is synchronised on assertion as well as release in each domain that it clears, so registers change only on their domain's clock edge and the clear is timed as recovery and removal.
     - bench runs with each reset alone in mid-traffic, at minimum length, from a random start state
   * - S4
     - high
     - After a reset two swapped segments made the later one load the delivery pointer, and the earlier one was dropped as old.
     - The engine sends a synchronise transfer (a loss of length 0) with the next expected byte before any data. The first data word loads the pointer only if no synchronise transfer came first.
     - bench run with a core reset followed by a synchronise transfer and swapped segments
   * - S5
     - medium
     - With frame A stored and tcp_tx_ready low, frame B did not fit in the free 1,948 bytes, and the plan did not say whether A was overwritten or B truncated. A frame whose EOF was lost could also fill the buffer.
     - A frame that does not fit, or finds the frame queue full, is dropped whole and counted in ENC_DROP. The write pointer returns to its SOF row, so stored frames are never overwritten. A frame longer than 535 MID words is dropped at that point.
     - bench run with ingress overflow under tcp_tx back-pressure

Clock tree review
-----------------

The core_clk plan of the floorplan document (section Clock trees) was reviewed against the specification by working cases through it with the cell tables at ss, tt and ff and the stock wire estimates, before it was routed. Rows C1 to C11 list what the review found. Its cases without a fault were the trunk stage delays, a register next to the pin, a gate with 75 registers over 600 um, an SRAM clock pin, the TCP receive registers against the port rule, the polarity of ungated registers and macro pins, shift setup at 20 MHz and the lane clock insertion.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - C1
     - high
     - A leaf buffer with 24 registers on 450 um of wire (136 fF) gives 0.154 ns at the register pins at tt, over the 150 ps limit; the plan's 0.08 ns needs under about 60 fF.
     - Clusters are formed by halving along the longer side, so a cluster of 24 spans about 100 um in the dense bands. The limit is judged at every register pin by the sign-off command at tt.
     - sign-off clock slew of run 11
   * - C2
     - high
     - A gated register in column 0 whose gate is 1140 um from its feed is reached at 3.55 ns at ss, and sets the balance target above 3.5 ns.
     - Gate feeds branch off at the nearest trunk node (first branch input for columns 1, 2, 5 and 6, riser input elsewhere), and a gate with up to 24 registers drives one leaf buffer without a gate buffer. The balance target on the placement estimate came out at 3.22 ns.
     - balance report and clock check of run 11
   * - C3
     - medium
     - The first branch input is three inversions from the pin and the riser input four; with one kind of feed cell one group of gates would take the falling edge.
     - Feeds on the first branch input are inverters and feeds on the riser input are buffers, so every clock pin is an even number of inversions from the pin. The plan now states the cell for each branch point.
     - equivalence check (register clock edge) of run 11
   * - C4
     - medium
     - The feed inverters and macro inverters on trunk nodes were left out of the stage loads of the budget.
     - Each node's delay is measured with its feeds by the balance step, which equalises the branches whatever the trunk delays are.
     - balance report of run 11
   * - C5
     - high
     - A cell at a tap input adds at least 0.31 ns at ss, so a branch 0.09 to 0.22 ns short cannot reach a 0.08 ns window and the loop does not end.
     - The step fills between whole cells by resizing the inserted cells (clkbuf_16 down to clkbuf_2, 0.31 to 0.51 ns each), and stops after 20 rounds with each branch's spread in its report.
     - balance report of run 11
   * - C6
     - medium
     - A tap with no registers has no middle, and an unloaded inverter stays on its riser.
     - The balance step skips a branch without leaves. The unloaded taps stay, and their load is part of the measured riser delay.
     - balance report of run 11
   * - C7
     - medium
     - With the divider on a leaf, ctl_clk reaches the control registers up to 2.7 ns after core_clk in func mode, and every core_clk to ctl_clk path, scan links included, needs that much hold delay.
     - The divider and the multiplexer's core_clk input take a feed from the centre inverter, and ctl_clk drives its own leaf buffers with its gates on the multiplexer. The ctl_clk registers are balanced among themselves to their own target.
     - hold at ss and ff in the sign-off of run 11
   * - C8
     - low
     - The plan gave the AXI4-Lite inputs' shift-mode hold need as 1.4 ns, a func-mode figure, and did not give their minimum input delay.
     - The timing repair section now gives the minimum input delay of each mode and what the flow repairs against.
     - shift-mode hold in the sign-off of run 11
   * - C9
     - medium
     - A 10% difference between estimate and extraction adds 0.16 ns to insertion and can set two branches 0.18 ns apart, which with 5% derate could take skew past 0.6 ns.
     - Open until the routed figures are known. The clock check measures insertion and skew on the sign-off's extraction.
     - clock check of run 11
   * - C10
     - low
     - Balanced at ss, the branches spread by 0.15 ns at ff, against 0.235 ns of hold window on a direct scan link.
     - Hold is repaired at ss and ff in the flow, and judged at every corner in both modes by the sign-off command.
     - hold at ff in the sign-off of run 11
   * - C11
     - low
     - A gate's clock pin is 1.4 ns ahead of its registers, which takes that much from its enable path.
     - The enable paths are timed with the gate's own clock arrival by the flow and the sign-off command.
     - setup at ss in the sign-off of run 11

Balance on extraction review
----------------------------

The revised core_clk plan of the floorplan document (sections Budget, Balance and ECO route, with run 24's measured budget) was reviewed against the specification alone by working these cases through it: the farthest register west and east, the bank 1 low SRAM clock pin, a gated branch of 75 registers, a control register in func and in shift mode, and an ECO edit beside the trunk. Rows K1 to K12 list what the review found. The bank 1 low clock pin timed without fault, since without its delay cells it lies at 3.064 ns, inside the window.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - K1
     - high
     - In shift mode the control registers take core_clk through the multiplexer. Their branches without delay cells arrive at 3.625 to 3.811 ns (run 24), past the 3.5 ns insertion, and up to 0.77 ns after the latest core_clk register.
     - Closed at release 1.4 (run 33). The ctl_clk gate (Control clock review) makes the control registers one gated branch of the core_clk tree in both modes, and the clock check judges shift mode too. In run 30 they lay at 4.496 to 4.567 ns in shift mode, with 0.939 ns of skew, because the gate's output net and a detoured riser made the whole west half late. In run 31a, with both corrected, the shift-mode figures equal the func-mode ones: the control registers at 3.252 to 3.426 ns, skew 0.493 ns (met), insertion 3.552 ns at a west core_clk register, 0.052 ns over, because the west trunk left its row. In run 32b, with the control repeater off the trunk row, both modes read 3.412 ns of insertion and 0.398 ns of skew, the control registers at 3.186 to 3.310 ns. Run 33, ``make signoff`` from a clean checkout of the same flow, gave the same figures in both modes and ended in SIGNOFF PASS. Closed.
     - shift-mode clock checks of runs 30, 31a, 32b and 33
   * - K2
     - high
     - In func mode the ctl_clk registers lie 2.64 to 2.73 ns after the core_clk registers, 1.27 ns of it in the divider feed's delay cells, and the plan gave no figure for the offset.
     - The clock check reports the offset as a figure and judges the union of both clocks' registers. With the ctl_clk gate the offset fell from 1.965 ns (run 27) to 0.087 ns (run 30) and to -0.233 ns in run 31a and -0.101 ns in runs 32b and 33, where the ctl_clk registers lie inside the core_clk span and the union is the core_clk skew (0.493 and 0.398 ns), and the crossing takes one hold cell (run 27: 362). Closed.
     - clock check and hold cells of runs 27, 30, 31a, 32b and 33
   * - K3
     - high
     - The plan states only the 150 ps clock-pin limit at tt, while the ss figures show 0.40 to 0.48 ns of input slew at the west branch inverters and the egress queue feed.
     - The sign-off command judges slew at every pin at ss, tt and ff against 1.5 ns and the register clock pins at tt against 150 ps. No change.
     - slew and clock-pin slew in the sign-off of run 27
   * - K4
     - high
     - A gate of 75 registers with a gate buffer, fed by a buffer on a riser input in an end column, would reach 3.65 to 4.2 ns with no delay cell to take out, and the window end would follow it past 3.5 ns.
     - No such gate exists: the encap record gates (74 registers) are fed from the east halfway net, and the end-column gates (counters) have 16 registers without a gate buffer. The balance warns (FLW-0946) when a branch without delay cells lies past 3.40 ns.
     - balance report of run 27
   * - K5
     - high
     - The plan asked for 3.3 ns and 0.45 ns before the final route, while the window ends at 3.40 ns and spans 0.35 ns, which leaves 0.1 ns of insertion.
     - The Budget section now states that the structure cannot reach 3.3 ns and that the window ends at the latest branch that the balance may not make earlier, about 3.46 ns on run 24's layout, which leaves 0.04 ns. The route after the step keeps every clock wire but the delay cells' short nets.
     - balance report against the clock check of run 27
   * - K6
     - medium
     - The plan named the constraints' derates without values or the definition of insertion and skew.
     - The Balance section states them once: 5% late and early on cells and wires, twice on the SRAM, latest and earliest arrival at register and SRAM clock pins from the core_clk pin. The balance and the clock check read the same constraints.
     - clock check of run 27
   * - K7
     - medium
     - An edit next to a tap whose input is a trunk net changes that net's pins, and the plan did not say how such a net is routed or timed.
     - Rerouted so, a riser net went from 0.110 to 0.400 pF and its branch from 3.46 to 3.93 ns (trials of run 25). The balance now never changes a delay cell whose input is a trunk net and never adds one there, so no trunk net changes its pins.
     - ECO route and clock check of run 27
   * - K8
     - medium
     - Nothing was defined for a branch still outside after the last pass, and four taps and two macro feeds share a riser net whose load changes with an edit.
     - The step lists the branches still outside after the last pass (FLW-0947). Edits on one riser net in one pass are measured again in the next.
     - balance report of run 27
   * - K9
     - medium
     - The balance moves branches at ss only, before the hold repair, and a path between an early and a late branch loses setup.
     - The fast session repairs hold at ff after the balance, the slow session repairs setup below 0.3 ns, and the window spans 0.35 ns. The sign-off command judges both after the route.
     - setup and hold in the sign-off of run 27
   * - K10
     - medium
     - Two feed inputs on the west halfway net, in the change considered for the egress queue gates, load that net and slow every west branch.
     - Measured in the trial of run 25: the halfway output came 0.062 ns later and the latest fixed branch moved by 0.01 ns. The change is not taken.
     - flow trial of run 25
   * - K11
     - medium
     - The plan covers the lane clocks in one sentence.
     - The lane clocks' budgets and pass limits are those of the lane report (``make lanes``) and the integration document. No change.
     - lane report of run 27
   * - K12
     - low
     - The plan's tap counts did not add up to the 32 taps built.
     - The Structure section states that all 32 taps are built, two of them without registers, and that the balance skips a branch without leaves.
     - balance report of run 27

Control clock review
--------------------

The control clock plan of the floorplan document (section Control clock, with run 27's measured control branch) and the specification's clock and mode sections were reviewed against the requirements alone, before the plan was built, by working these cases through them: a control register in func and in shift mode, the farthest core_clk register west, an AXI4-Lite input and output to and from a control register in both modes, a core_clk to ctl_clk path and its reverse at ss and ff, and the ECO stage's balance with the divided clock loaded. Rows G1 to G7 list what the review found. It found no fault in the gate's enable timing (about 10 ns of setup to the latch), in the edges 1, 2 and 5 of the generated clock, in the registered AXI4-Lite paths (12.57 ns each way in func mode), in ``ctl_phase`` at its port, in the release of ``axi_rst_n``, or in the budget tables' sums.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - G1
     - high
     - An AXI4-Lite input straight to a configuration or timestamp register, now a core_clk register, would have 13.333 - 13.3 ns from the input budget to the next core_clk edge, and a configuration register straight to ``axi_rdata`` the same, and no document ruled such a path out.
     - The RTL captures every AXI4-Lite input and drives every AXI4-Lite output from ctl_clk registers only, so the configuration, timestamp and counter registers take their inputs from ctl_clk registers one core_clk period away. The specification's mode section now states it.
     - port timing in the sign-off of run 30
   * - G2
     - medium
     - The planned ctl_clk register arrival (2.99 to 3.04 ns) took a band buffer of 0.35 to 0.40 ns, faster than every gate buffer measured (0.45 to 0.67 ns). With the measured stages the registers come out at 3.28 to 3.53 ns, and no delay cell can make a branch earlier.
     - Confirmed. On run 28's placement estimate the ctl_clk gate took 0.71 ns and its band buffers 0.49 to 0.55 ns (registers 3.62 to 3.75 ns). On run 30's extraction the gate drove both band buffers, 540 um apart, over 0.35 pF and took 1.47 ns, and its registers lay at 4.50 to 4.57 ns, the latest branch of the tree. Run 31a put a ``clkbuf_16`` beside the gate to drive both band buffers: gate 0.34 ns, driver 0.39 ns, band buffers 0.40 to 0.43 ns, registers 3.25 to 3.32 ns on the sign-off's extraction, inside the core_clk window. The extra stage cost no insertion, since the branch is no longer the latest. Closed.
     - flow balance of run 28, control branch reports and clock checks of runs 30 and 31a
   * - G3
     - low
     - The control feed leaves the trunk at the pin's net, so a path between ctl_clk and a west core_clk register shares about 0.3 ns of clock path, and the derates leave about 0.3 ns of hold pessimism at ss, where the plan claimed no more hold delay than inside core_clk.
     - The claim is corrected in the Control clock section. The hold cells on these paths are counted before and after.
     - crossing reports of runs 27, 30, 31a, 32b and 33 (362, 524, 1, 1 and 1 hold cells)
   * - G4
     - low
     - The Balance section capped the ECO stage's capture clock move at the latest core_clk register, while the Timing repair section allowed 3.48 ns.
     - The Balance section now gives the same bound as the ECO stage applies.
     - ECO report of run 30
   * - G5
     - low
     - Both balance steps time core_clk alone with test_mode at 1, and the func-mode ctl_clk range was only written to a report, so the union goal was first judged at sign-off.
     - The ECO stage warns (FLW-0949) when the ctl_clk registers lie more than 0.05 ns outside the balance window on the timer loaded afresh after its edits.
     - ECO report of run 30
   * - G6
     - low
     - The specification said that chains never mix clock domains, while chains 0 to 7 hold core_clk and ctl_clk registers.
     - The specification now says that a chain holds the registers of one clock in shift mode, where the ctl_clk registers take core_clk.
     - scan shift simulation of run 30
   * - G7
     - low
     - The specification and the interface still described the divider (the control reset holding it, core_clk divided by two, scan_en as every gate's test enable).
     - Corrected: the control reset holds ``ctl_phase`` low and so the gate closed, ctl_clk is core_clk gated open every other cycle, and the ctl_clk gate's test enable is test_mode.
     - documents at commit 8499f92

Spare cells and ECO route review
--------------------------------

The Spare cells section of the floorplan document and its ECO route subsection were reviewed against the requirements alone, with the cell libraries and the LEF for figures, by working these cases through them: a fix that adds a gate to a reorder path with 0.2 ns of setup slack at the far end of a band, a counter bit added in the control bank, a spare flip-flop against the scan chains and the clock tree, the spares' area against the utilization and the tie cells' padding, an ECO route beside the kept trunk wires, and a rerouted net that detours round the macro row. Rows SP1 to SP9 list what the review found. The delays in them are estimates from the Liberty tables. The area case found no fault: 157 clusters take 25,341 um2, 0.43% of the core, which brings 45.88% to about 46.3%, and the tie cells' padding adds 393 um2 outside the utilization count. Neither did the tie load (48 pins against the tie cell's 1.92 pF), the grid (no point of a band further than 159.0 um from a cluster) or the counter bit's logic and timing (about 1.85 ns against the 26.67 ns ctl_clk period).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - SP1
     - high
     - The spares serve a fix after tape-out that changes metal and vias alone, but the plan's only ECO flow is the ECO stage, which adds, sizes and moves cells and adds diodes, and its ``[frozen]`` table holds ports, pins, outline and logic, so a base-layer change would pass unnoticed.
     - The floorplan document (Spare cells, Hold) now says that the ECO stage is for use before tape-out, and that a fix after it has its own sign-off configuration whose ``[frozen]`` table keeps ``base_layers`` with the released database as its start. No such stage or configuration is built. Open.
     - nothing yet
   * - SP2
     - medium
     - On a path with 0.2 ns of slack an added ``nand2_1`` fits only within about 13 um of a cluster, and a spare in place of one of the path's gates within about 33 um. At the far point of a band the path ends at about -0.8 ns. The reorder path into ``hole_waiting`` is such a path.
     - The Reach section states both limits and that a fix on such a path needs the base layers. Clusters of their own beside the reorder state registers were not added, since they change the placement of the release. Open.
     - slack count of run 33's sign-off (run 34)
   * - SP3
     - medium
     - The reach model keeps 0.3 ns of input slew and a 0.22 ns gate, while at 170 um an added gate costs 1.09 to 1.85 ns by kind, ``xnor2_1`` drives at most 40 fF, and a cluster's cell can lie about 40 um past its middle.
     - The Reach section gives the cost by kind and the spread. The check still measures the reach to the cluster's middle.
     - floorplan check in CI and in runs 35 and 36
   * - SP4
     - medium
     - Nothing says which clock leaf a spare flop joins, scan insertion was optional although the block is fully scanned, and a new scan hop between registers below different risers misses hold at ff by about 0.02 ns.
     - The Hold section now gives the procedure: the leaf, reset and chain of the nearest functional register of the same clock, chain insertion required, and the fix's sign-off judging the leaf's slew, the hop's hold at ff and the four-state reset. No leaf keeps a free place. Open for a fix's own sign-off.
     - nothing yet
   * - SP5
     - low
     - The database refuses to connect or disconnect a pin of a dont_touch cell or net, and the plan marks the spare gates, tie cells and tie nets.
     - The Hold section says that a fix lifts the mark from what it uses and marks the tie net again. The fault ``missing_spare_cluster`` does the same before it removes a cluster.
     - fault ``missing_spare_cluster`` in the sign-off of runs 35 and 36
   * - SP6
     - medium
     - The kept trunk wires hold only the default 0.3 um to new neighbours, not the rule's 0.6 um, and about 400 um of new neighbour takes the last 0.02 ns of insertion. The route step's check did not measure insertion or skew.
     - The route step now runs ``scripts/check_clocks.tcl`` on its own extraction in both modes, and a miss sends it to the full route. No blockage holds the rule's spacing beside the trunk. Open.
     - ECO stage and clock check of runs 35 and 36
   * - SP7
     - medium
     - The fallback routes from the same global routes, so a detour round the macro row survives it. A rewired net from the west control bank that finds the west gap full detours about 1,460 um, to about 350 fF, which only ``buf_4`` and ``inv_4`` can drive, and a metal-only fix cannot add antenna diodes.
     - The ECO route subsection states it. The stage's global route was not changed. Open.
     - ECO route report of runs 35 and 36
   * - SP8
     - low
     - ``sdfxtp_1`` has no reset, so it stays unknown in a four-state simulation, not 0 as the Hold section said.
     - Corrected, with the rule for a register without reset.
     - four-state reset simulation of runs 35 and 36
   * - SP9
     - low
     - The Timing repair section still said that every signal net is routed again, and that the route keeps every clock wire, while the route step routes the rewired clock leaf nets again.
     - Both statements are corrected.
     - ECO route report of runs 35 and 36
