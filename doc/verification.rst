Verification
============

The block is verified at three levels. Each unit has a directed, self-checking unit testbench. The top level has a self-checking testbench whose expectations come from the reference model, and which the sign-off command runs on the RTL for the bench, coverage and mutant checks. The ordering rules of the reorder manager are model-checked in Murphi (see the model document). The in-order latency is measured by a test of its own.

Reference model
---------------

``model/fcip_model.py`` is the transaction-level model of both directions, written from the interface and the specification. ``model/gen_vectors.py`` uses it to write the stimulus and the expected results of every bench run into ``tb/vectors/``. The files there are generated, and ``make vectors`` writes them again. The generator refuses stimulus whose outcome would depend on the timing of the clock crossings, so each expected result is exact or bounded by a stated range.

Top-level testbench
-------------------

``tb/fcip_tb.sv`` drives the FC lanes, the TCP streams and the AXI4-Lite port from the vectors and checks every output in every cycle. The core clock runs at 13.333 ns and the lane clocks at 18.823 ns with unrelated phases.

=================== ===============================================================================================
run                 content
=================== ===============================================================================================
workload            maximum frames both ways at full rate, the throughput figures and the activity for power
encap               minimum and maximum frames, CRC failures, every drop condition, ingress overflow under back-pressure, a lone MID or EOF word after each kind of dropped or unstored frame, and an SOF half-word that one lane alone shows three words before the end, given up at 32 lane 1 clock phases with the next good frame delivered
decap               every sequence and frame offset modulo 8, CRC failures, hunting after a skip onto false headers and onto long headers at each offset
reorder             out-of-order segments, misaligned back-to-back segments, full table, full window, losses, wrap-around, adjacent losses joined into one lost entry (also at 20 delays around the pass of that entry at D), and a synchronise transfer held until a lost range at D is passed
timeout             holes skipped on timeout and beyond the window, a frame split by a hole, holes across a 32 KB boundary, HOLE_TIMEOUT written or reset by axi_rst_n during a wait, and the count restarted when D moves
random +seed=1      random traffic in both directions with holes, losses and back-pressure
registers           every register field, SLVERR, counters and their clear, ctl_clk in test mode
testmode            first in func mode, minimum frames while the timestamp counts from ones in bits 63 to 8 and from alternating bit patterns, each header timestamp held between the counter values at the EOF word and at the end of the frame on tcp_tx, and a frame with TS_EN 0 whose header timestamp must be 0; then test_mode high with scan_en low and the AXI4-Lite port driven at core_clk rate, HOLE_TIMEOUT and timestamp writes and an ENC_CRC_ERR clear after frames with a bad CRC, each started in both phases of ctl_phase, the timestamp rate
resets              each reset alone in mid-traffic with an access in the first cycle after it, lane re-pairing
sweep +seed=1, 2    the resets at their minimum length, alone and together, across the cycles of a transfer
model               the five counterexamples of the Murphi models
=================== ===============================================================================================

The workload run prints ``FIGURE tx_frame_cycles``, ``FIGURE rx_frame_cycles`` and ``FIGURE decap_cycles_per_frame``. The last run of the sign-off command gave 272, 272 and 766.

Coverage and mutants
--------------------

The sign-off command (``--only design,bench,coverage,mutants`` on commit a947485) reached 100% of lines (898) and branches (438) of the RTL with these runs. Of its mutants, 29 of 30 drawn over all modules and 18 of 20 in control logic were caught, and a further 2 and 1 of the two draws were proved equivalent. On the RTL with the ctl_clk gate, two mutants first survived: ``test_mode`` held low in the counter clear enable, and bit 44 of the sampled timestamp stuck at 0. The testmode run was extended for them and catches both (the first reads 3 where a clear should give 0, the second finds the header timestamp outside its window). Three mutants survive, and no test at the ports can catch them, for these reasons.

=========================================================== =====================================================================================================
mutant                                                      reason it cannot be seen at the ports
=========================================================== =====================================================================================================
``pair_flush`` in the lane pairing never reset              the flush input is high through every core reset and for two cycles after it, so the register reads 1
                                                            instead of 0 only during a reset and in the first cycle after it, when no word is paired. The frame
                                                            state that this sets to skip instead of idle is set to skip in both designs by the flush of the next
                                                            cycle
``store`` stuck at 1 in the ingress upper half write enable the extra writes land only in the unused upper half of a frame's last row or in free rows that a
                                                            later word overwrites before its frame is sent, so no byte that is sent changes
``wr_last`` inverted in the egress frame length load        the frame length register that it loads holds the frame's value from its first beat until the egress
                                                            takes its last. The next header is accepted two cycles after the hunter passes the last beat at the
                                                            earliest (at most eight bytes reach the hunter in a cycle), which is the cycle in which the egress
                                                            takes that beat. A frame of at least 36 bytes takes at least five beats, so loading the register on
                                                            the beat before the last gives the same value
=========================================================== =====================================================================================================

Unit testbenches
----------------

Each unit testbench is in ``tests/unit/`` and ends with a count of passed and failed checks. The reorder testbench runs at 8 and 16 table entries.

In-order latency
----------------

``tests/latency/`` instantiates the block, sends in-order streams for all 64 combinations of sequence number and frame offset modulo 8, and records for every frame byte the edge at which it is written into the egress buffer. Every byte must be stored by edge 6 after its ``tcp_rx`` handshake. All 64 cases stored every byte at edge 6. The test fails with the limit given one edge lower, which was run once to show that the check can fail.

Scan shift
----------

The sign-off command does not trace scan chains, so ``tests/scan/run.sh NETLIST`` shifts them in a gate-level simulation (Icarus Verilog, the kit's cell models with a unit delay, the SRAM model of ``tb/``). It first counts each chain's scan flops by following the scan inputs through the netlist and fails if a scan flop lies on no chain. With ``test_mode`` and ``scan_en`` high, each clock domain is shifted at 20 MHz while the other clocks are stopped: a fill of zeros, a single one whose delay must equal the counted length, and a random pattern that must come out bit for bit with no unknown value. On the placed netlist of run 07 the eleven chains measured 623 to 624 flops (chains 0 to 7), 180, 180 and 60, equal to the stitch report. ``tests/scan/bad_input.sh`` breaks a chain in two ways (a scan enable tied low, a scan input tied low) and the test fails on both. With zero cell delay, flops behind a clock gate, or behind the ctl_clk multiplexer of release 1.3 and earlier, took their neighbour's new value in the same cycle, so the models run with a unit delay.

Four-state reset
----------------

``tests/reset_x/run.sh`` simulates the block in Icarus Verilog without initial values, so every flop starts unknown, holds all five resets for 200 ns with every clock running and the inputs idle, and then samples the outputs after every edge of core_clk and fc_txclk up to 4.2 us. No control output (``ctl_phase``, the forwarded clocks and delimiters, ``tcp_tx_valid``, ``tcp_tx_keep``, ``tcp_rx_ready``, every AXI4-Lite ready, valid and response) and no idle data output may be unknown. ``axi_rdata`` is left out because it is defined only while ``axi_rvalid`` is high, and ``scan_out`` because it shows data registers without a reset in functional mode. The test also requires outputs to be unknown before the reset, so that it can fail. It runs on the RTL (``--rtl``, elaborated by Yosys into one module, whose multiplexers pass unknowns as gates do) and on a netlist. ``tests/reset_x/bad_input.sh`` ties the reset pin of the flop behind ``axi_bvalid`` inactive, and the test then fails.

RTL freeze
----------

The RTL is frozen at commit 46c7ab1, whose RTL was taken to GDS and signed off in run 08 with the results in the README. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, written in its commit, and runs the bench, coverage and mutants again.

Clock and layout check
----------------------

``scripts/check_clocks.tcl`` holds a routed database and the sign-off's slow-corner parasitics (``DATABASE``, ``SPEF``) to the clock targets: core_clk insertion and skew over every register and SRAM clock pin, lane insertion, clock-pin slew against the constraints' limits, the data-to-clock spread of each lane's 18 receive capture flops, and the routed utilization. It also fails if a loaded net lacks parasitics, if a clock's sinks still sit on its port net, or if a limit, a file or a set of pins is missing. ``tests/checks/bad_inputs.sh`` runs it on bad inputs: limits tightened by environment, a loosened limit, an unparsed limit, a database without a clock tree, a missing or truncated parasitics file and renamed capture flops. Each of them failed when it was run on a clock tree built for the test.
